Boathook-CWD interface reference
================================

This reference gives every port and register of ``cwd_top`` and
``cwd_partition``, and the outcome wherever two requests can meet on one
address or resource. Cycle numbers follow the Boathook-CWD specification,
section Fixed latencies. All ports are synchronous to the rising edge of
``clk`` except ``rst_n`` at the top.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south, middle
     - 1.0 GHz clock
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous reset, active low, at least four cycles
   * - ``sb_data``
     - in
     - 112
     - south
     - lane ``n`` is bits ``14n + 13`` to ``14n``; configuration beat when
       ``sb_cfg`` is high
   * - ``sb_chan``
     - in
     - 4
     - south
     - channel index of a sample beat
   * - ``sb_frame``
     - in
     - 1
     - south
     - frame strobe, with channel 0
   * - ``sb_valid``
     - in
     - 1
     - south
     - beat holds samples
   * - ``sb_cfg``
     - in
     - 1
     - south
     - beat is configuration; wins over ``sb_valid``
   * - ``dop_i``, ``dop_q``
     - out
     - 24 each
     - east
     - I and Q of a Doppler sample, or reply and status data
   * - ``dop_reply``
     - out
     - 1
     - east
     - beat is a read reply or a status beat
   * - ``dop_valid``
     - out
     - 1
     - east
     - beat valid; held with its data until taken
   * - ``dop_ready``
     - in
     - 1
     - east
     - receiver takes the beat in this cycle
   * - ``tst_mode``
     - in
     - 1
     - west
     - scan mode; bypasses the reset synchronizer and the SRAM read data
   * - ``tst_scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``tst_scan_in``, ``tst_scan_out``
     - in, out
     - 36 each
     - west
     - port chain ``8N + k`` runs through chain ``k`` of ``u_partN`` and then
       of ``u_partN+4`` (N = 0 to 3); chains 32 to 35 are the top's own;
       gated with ``tst_mode``
   * - ``tst_bist_en``
     - in
     - 1
     - west
     - memory test mode; its rise starts the test
   * - ``tst_bist_done``
     - out
     - 1
     - west
     - test finished; held until ``tst_bist_en`` falls
   * - ``tst_bist_pass``
     - out
     - 1
     - west
     - with ``tst_bist_done``: no macro failed

Partition ports
---------------

All partition pins lie on the spine edge. Every input is registered in the
partition's input register and every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``lane_data``
     - in
     - 14
     - sample, or configuration beat when ``lane_cfg`` is high
   * - ``lane_valid``
     - in
     - 1
     - lane word is a sample
   * - ``lane_cfg``
     - in
     - 1
     - lane word is a configuration beat; the first one ends an acquisition
   * - ``seq_frame``
     - in
     - 1
     - frame strobe, in the cycle of channel 0
   * - ``seq_beam``
     - in
     - 4
     - beam set, taken on ``seq_frame``
   * - ``seq_start``
     - in
     - 1
     - with ``seq_frame``: first frame of an acquisition
   * - ``psum_data``
     - out
     - 28
     - partial sum, or reply data in bits 13:0 with bits 27:14 zero; zero
       otherwise
   * - ``psum_valid``
     - out
     - 1
     - partial sum valid, once per frame during an acquisition
   * - ``psum_reply``
     - out
     - 1
     - read reply beat
   * - ``tst_mode``, ``tst_scan_en``
     - in
     - 1 each
     - scan mode and shift enable
   * - ``tst_scan_in``, ``tst_scan_out``
     - in, out
     - 8 each
     - scan chains (outputs tied low in the RTL, driven after scan
       insertion)
   * - ``tst_bist_en``
     - in
     - 1
     - memory-test mode, synchronized in the partition; hands the SRAMs to
       the engine once the accesses under way have completed
   * - ``tst_bist_start``
     - in
     - 1
     - one-cycle start of the engine, sampled six edges or more after the
       edge that first samples ``tst_bist_en`` high
   * - ``tst_bist_done``
     - out
     - 1
     - engine finished; held until the next start or ``tst_bist_en`` low
   * - ``tst_bist_fail``
     - out
     - 5
     - sticky failure per macro: bits 0 to 3 ``u_dly0`` to ``u_dly3``, bit 4
       ``u_coef``

Partition port budgets, with the top's pin order, are in the Boathook-CWD port
budgets.

Top registers
-------------

Registers are written by WRITE_REG and read by READ_REG. Writes to read-only
or unused addresses are ignored, and reads of unused addresses return zero.
Bits outside a register's fields read zero (``CTRL`` 31:12, ``WALL_A1`` and
``WALL_A2`` 31:16, and so on), and writes to them are ignored.
A write takes effect for the next acquisition, since the packet that carries
it ends the current one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - rw
     - 3:0 ``beam``, 7:4 ``out_shift``, 11:8 ``settle``
     - 0x800
     - beam set of the next acquisition, output shift, outputs withheld after
       a start
   * - 0x01
     - ``NCO_INC``
     - rw
     - 31:0
     - 0
     - NCO phase increment per frame
   * - 0x02
     - ``WALL_A1``
     - rw
     - 15:0
     - 0
     - wall-filter coefficient ``a1``, signed, 14 fractional bits
   * - 0x03
     - ``WALL_A2``
     - rw
     - 15:0
     - 0
     - wall-filter coefficient ``a2``, signed, 14 fractional bits
   * - 0x04
     - ``STATUS``
     - ro
     - 0 ``active``, 1 ``frame_error``, 2 ``start_refused``, 3
       ``packet_cut``, 4 ``bad_opcode``, 5 ``bist_access``, 6 ``out_clip``
       (release 1.1), 8 ``bist_done``, 9 ``bist_pass``
     - 0
     - ``active`` is 1 if an acquisition was running when the header of the
       READ_REG was sampled, so the READ_REG that ends an acquisition reads
       1; bits 1 to 6 are sticky and cleared by CLEAR, and ``out_clip`` is
       set by a delivered Doppler output that the output rounding saturates
       on I or Q
   * - 0x05
     - ``LOADED``
     - ro
     - 15:0
     - 0
     - loaded flag of each beam set
   * - 0x06
     - ``LOST``
     - ro
     - 15:0
     - 0
     - lost-beat count
   * - 0x07
     - ``REFUSED``
     - ro
     - 15:0
     - 0
     - refused-read count
   * - 0x08
     - ``FAIL_LO``
     - ro
     - 23:0
     - 0
     - fail map bits 23:0
   * - 0x09
     - ``FAIL_HI``
     - ro
     - 15:0
     - 0
     - fail map bits 39:24
   * - 0x0A
     - ``REVISION``
     - ro
     - 15:8 major, 7:0 minor
     - 0x202
     - release number, 2.2 (0x201 in release 2.1, 0x200 in release 2.0, 0x104
       in release 1.4, zero in releases up to 1.3)

Partition words and status
--------------------------

.. list-table::
   :header-rows: 1

   * - Field ``f``
     - Read by READ_PART
   * - 0 to 7
     - tap ``f`` of word ``{b, c}``, 14 bits
   * - 8
     - delay of word ``{b, c}``, 9 bits
   * - 9
     - status: bit 0 ``missing`` (a lost sample inside an acquisition), bit 1
       ``delay_range`` (a word written with a delay outside 8 to 504); both
       sticky, cleared by reset and CLEAR
   * - 10 to 15
     - zero

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration packet during an acquisition
     - its first beat ends the acquisition in the sequencer and in every
       partition in the same cycle; the packet is then executed
   * - read reply and Doppler sample reach the buffer in one cycle
     - both are stored, the reply first
   * - read with no free, unreserved buffer entry at admission
     - refused: no reply, refused-read count incremented, status beat
       pending
   * - Doppler sample with no free, unreserved entry
     - lost: lost-beat count incremented, status beat pending; entries
       reserved by admitted reads are never taken
   * - read admission and Doppler sample for the last free, unreserved entry
       in one cycle
     - the read is admitted; the sample is lost, counted and announced by a
       status beat
   * - status beat pending and buffered beats waiting
     - the status beat goes first, once the port holds no beat
   * - CLEAR and the refusal of a read sent just before or after it
     - in packet order: a read sent before the CLEAR is counted and then
       cleared, one sent after it is counted
   * - CLEAR and a pending status beat
     - the beat is still presented, with the counts as they then stand
   * - reply of a partition and the last partial sum of an acquisition on
       ``psum_data``
     - never in one cycle: a reply leaves in P13 of its header's slot, and
       the header comes after the slot of channel 15
   * - configuration write and acquisition read of the coefficient SRAM
     - cannot meet: configuration is executed only outside an acquisition,
       and the first configuration beat ends it
   * - delay-SRAM write and read
     - cannot meet: fixed slots, P2 for writes and P4, P5 for reads
   * - memory test and configuration
     - with ``tst_bist_en`` high, WRITE_COEF is dropped (``bist_access``),
       READ_PART is refused (a READ_PART whose header is sampled no later
       than the edge that samples the rise is answered with its field, at
       every rise, however short the low level before it),
       COMMIT and top register accesses work, and
       CLEAR clears the top's sticky bits and counts but not the partitions'
       status bits. A WRITE_COEF whose header is sampled before the rise,
       or at the edge that samples it, is not flagged. No beat of it is
       taken as a header, wherever the rise and the fall land in the
       packet. The partitions drop it if ``tst_bist_en`` is sampled high
       for six edges or more and the rise comes two edges or more before
       its last beat, and complete it otherwise. These bounds hold where
       every partition's synchronizer takes the rise at the top's edge; one
       that takes it an edge earlier or later moves them by that edge. The
       test overwrites every coefficient word, so a set must be written
       again after a test before it is committed.
   * - memory test and acquisition
     - the rise of ``tst_bist_en`` ends an acquisition and none starts
       while it is high; loaded flags are cleared. Output ``m`` is delivered
       if the ``sb_frame`` beat of its frame ``512m + 511`` is sampled at
       least 18 edges before the edge that samples the rise of
       ``tst_bist_en``, and is not produced otherwise (no loss is counted),
       because the partitions' own synchronizer ends their acquisition
       before the samples already on the lanes reach them. A delivered
       output is the acquisition's, since each partition completes every
       SRAM access of the samples that it took before its collars pass to
       the engine, and a frame that the partitions' synchronizers cut in
       some of them only (their rise one edge apart) gives no beam sum, so
       that output is not produced.
   * - reset with ``tst_bist_en`` high
     - the test stops, and a new test starts when the reset ends
   * - COMMIT and WRITE_COEF of the same set
     - in packet order: a later write clears the flag again
   * - start beat on a set that is not loaded
     - refused, ``start_refused`` set; the next such beat is judged again
   * - reset in the middle of a packet
     - the packet is dropped in the top and in every partition; the next
       packet after the reset is decoded from its header
   * - beats sampled during a reset and in the seven cycles after it
     - ignored
   * - ``dop_ready`` during a reset
     - ignored; ``dop_valid`` is low and the buffer is emptied
   * - clip of output ``m`` and a READ_REG of STATUS (release 1.1)
     - The wall filter loads the I output register at the 67th edge after
       the one that samples the ``sb_frame`` beat of frame ``512m + 511``,
       and the Q register at the 69th. A READ_REG whose header is sampled
       at the next edge (the 68th for I, the 70th for Q) or later sees
       ``out_clip`` set. One sampled at the load edge reads the old value.
   * - CLEAR and a clip in one cycle (release 1.1)
     - ``out_clip`` stays set. A CLEAR whose header is sampled at the edge
       that loads a clipping output register keeps that clip, and one
       sampled at the next edge removes it.
   * - end of an acquisition and the clip of its last output (release 1.1)
     - A clip of any output of the acquisition is in ``out_clip`` by the
       54th edge after the one that samples the first beat of the packet
       that ends it. The host reads and clears STATUS in packets sampled at
       that edge or later, because the clip of the last output can come
       after a CLEAR sent at once.
   * - reset during an acquisition (release 1.1)
     - ``out_clip`` is clear after the reset. The flag and the wall
       filter's relay register both have a reset.
