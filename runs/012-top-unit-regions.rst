Top unit regions
================

The floorplan gives every top unit a region: input registers and the decoder
in the south strip, the sequencer and the middle adder at the spine centre,
the back end (NCO, mixer, CIC, FIR, wall filter) in the east region, the
output buffer beside the ``dop_*`` pins, and the reset synchronizer and the
memory-test controller in the west region. Up to run 011 only the column
adders were fenced, and the placer spread the back end along the spine and
the channels (left picture below). Three attempts to place the units as the
region table states were made on commit d064f29, each judged at placement
and global route against the flow of run 011. None closed as well as run
011, so the floorplan of run 011 is kept and the regions of the back end stay
open.

.. list-table::
   :header-rows: 1

   * - Placed top of run 011 (kept)
     - Attempt 3
   * - .. image:: ../doc/images/cwd_top_units.png
          :width: 480
     - .. image:: images/012-attempt3-placed.png
          :width: 480

Registers are coloured by unit (red south strip, green lanes and strobes,
blue spine adder and sequencer, orange mixer, purple CIC, cyan FIR, magenta
wall filter, olive output buffer). Gates have no unit name after synthesis
and are grey.

Method
------

Each unit's registers were found by name, and the gates whose every load lay
in the unit joined them, as the column adders' fences do. Each unit then got
an inclusive region (``odb::dbRegion_create``) over its area of the region
table, sized from the die. The placement script, the region settings and the
RTL changes of the attempts were not kept.

Attempt 1: regions as written
-----------------------------

East region widened from 25 to 45 um (die 745.6 x 245.2 um, 182,800 um2),
no other change.

::

  u_bist.fail_map[20]    -> u_decoder.token_i[20]               -1228.9
  u_bist.u_sync.q        -> gen_lane[2].u_lane.strip_data[3]     -941.8

The memory-test select leaves the synchronizer in the west region and reaches
the decoder and every lane's south-strip register across the die, and the
fail map is read by the decoder at the middle of the south strip. With the
controller left free (a diagnostic run, not an attempt), the sequencer's
``active`` at the spine centre failed to the lane registers at -858.1 ps,
because the placer drew the lanes' south-strip registers into the spine.

Attempt 2: relays and the lane registers in the strip
-----------------------------------------------------

- a relay register for the memory-test mode and begin flag in front of the
  decoder and the sequencer;
- a relay register stage on the beam sum and its flags between the middle
  adder and the back end (one cycle more output and read latency);
- relay registers on the NCO increment and the wall-filter coefficients,
  which are used only from the next acquisition on;
- the lanes' south-strip registers fenced into the south strip;
- the controller's result store (fail map and status) left beside the
  decoder, the sequencing registers and the test-pin registers in the west.

Placed, the top reached -105.1 ps, close to run 011's -97.9 ps. Global
routing then showed the cost:

::

  [INFO GRT-9011] Tightest area (695.4, 120.8) (697.7, 123.1) um: 141% of what detailed routing can fill
  ss  setup worst   -570.0  tns  -294782.8
  ss  hold  worst   -464.5  tns  -120103.3
  ff  hold  worst   -251.6  tns  -133128.1
  top: 6159 registers, late clock arrival 601.7 to 872.0 ps, mean 718.5 ps

Every signal between the back end and the rest of the die, and the clock
branch of 4,600 back-end registers, enters the east region through the
spine's east end, between the two rows of partitions. No east-west wire can
cross a partition: the partitions take M1 to M6, M7 runs north to south, and
M8 and M9 carry power only. The router overflowed
there, and the clock tree's leaves in the east region arrived up to 270 ps
apart, against 25 ps in run 011. Detailed routing was stopped.

Attempt 3: the widest east region within the outline goal
---------------------------------------------------------

East region 57 um (die 757.7 x 245.2 um, 185,765 um2, under the goal of
186,000 um2), the output buffer in a 15 um strip along the east edge so that
the back end is not cut in two, the configuration relays inside the east
region, and the output buffer's read-token registers left free between the
decoder and the buffer.

::

  ss  setup worst   -844.1  tns  -261759.2
  ss  hold  worst   -412.4  tns  -233066.6
  ff  hold  worst   -247.7  tns  -172705.8
  top: 6159 registers, late clock arrival 671.5 to 1016.4 ps, mean 762.7 ps

Placement improved to 4 failing endpoints, but the spine's east end was as
crowded as before (139%), and the clock spread grew.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Failing endpoints
     - Global route, setup at SS / hold at FF (ps)
     - Overflow (tracks)
     - Wire length (um)
     - Clock arrivals at top registers (ps)
   * - run 011 (kept)
     - -97.9
     - -0.18
     - 11
     - -39.7 / +0.9
     - 3
     - 390,278
     - 573.8 to 598.8
   * - attempt 1
     - -1228.9
     - -46.53
     - 188
     - not run
     - 
     - 
     - 
   * - attempt 2
     - -105.1
     - -0.78
     - 17
     - -570.0 / -251.6
     - 1,057
     - 494,152
     - 601.7 to 872.0
   * - attempt 3
     - -373.9
     - -0.81
     - 4
     - -844.1 / -247.7
     - 1,173
     - 508,468
     - 671.5 to 1016.4

South strip alone
-----------------

The sample-bus registers of run 011 sit in the middle channel, 60 to 110 um
from their pins, and leave the placed top at -97.9 ps although the sample bus
has 350 ps to reach a flop inside the south edge. Fencing only the south
strip's units, with the back end left as in run 011, was checked at placement
on the same commit:

.. list-table::
   :header-rows: 1

   * - Fenced into the south strip
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Failing endpoints
   * - input registers
     - -56.7
     - -1.66
     - 60
   * - input registers, lane south-strip registers
     - -491.6
     - -10.73
     - 87
   * - input registers, decoder, lane south-strip registers
     - -315.8
     - -0.38
     - 10
   * - as above, lane spine registers in the spine's outer thirds
     - -256.9
     - -10.94
     - 123

With the input registers alone, the header bits that the decoder broadcasts
to every lane run from the south strip to lane registers in the spine. With
the lanes' strip registers beside them, the decoder's token and header logic
fails instead, and with the decoder there too, lane 6's register A is left
between the strip and the spine (-315.8 ps). Fencing the lane registers into
the spine then crowds the column adders' inputs and the strobe registers.
None was kept.

The region of the back end is limited by the spine's east end, which every
connection and the clock branch of the east region must pass. A back end in
the east region needs either a wider spine at its east end or an east-west
signal layer over the partitions, both changes of the partition outline or of
the top's layer plan, and a clock tree built for the east region. The row ``top-regions`` stays in ``signoff/pending``
with attempt 2's figures.
