#!/bin/sh
# usage: prove.sh LEVEL NETLIST STAGES WORK SOURCES..., with EQUIV_SCAN=1 for a netlist that holds scan flops
set -eu

level=$1
netlist=$2
stages=$3
work=$4
shift 4
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/passed" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

platform=$FLOW_HOME/platforms/asap7
libs=""
for vt in RVT LVT; do
    for file in SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                INVBUF_${vt}_SS_nldm_220122.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $platform/lib/NLDM/asap7sc7p5t_$file"
    done
done
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib"

lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done

# scan outputs are compared in neither design, and the shift enable is held off
remove=""
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    remove="--remove-port tst_scan_out"
    python3 "$tools/drop_ports.py" "$level" tst_scan_out "$work/in/netlist.v"
fi

gatesyn ref --top "$level" $lib_flags $remove --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$quoted|" "$tools/job.yaml.in" > "$work/job.yaml"
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    echo "constants: {tst_scan_en: 0}" >> "$work/job.yaml"
fi

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refused input
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
if [ $status -ne 0 ]; then
    echo "equivalence of $level: not proved (eqcheck exit $status), see $work/eqcheck.log" >&2
    exit 1
fi
touch "$work/passed"
echo "equivalence of $level: proved"
