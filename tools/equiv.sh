#!/bin/sh
set -eu

# FOLDERS
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below, next to
# the synthesis stages that serve as hints.
base=$(realpath "$EQUIV_BASE")
work=$base/$EQUIV_NAME
rm -rf "$work"
mkdir -p "$work"

libs=$(tclsh <<'EOF'
source flow/common/platform.tcl
puts [join [concat [corner_libs $slow_corner] $macro_libs] " "]
EOF
)

# REFERENCE
# The RTL ties the scan outputs low and the chains are stitched in layout,
# so the scan outputs leave both designs.
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top "$EQUIV_TOP" $lib_args --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/ref.v" $EQUIV_FILES

# NETLIST
python3 - "$EQUIV_NETLIST" "$work/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
ports = [port.strip() for port in header[header.index("(") + 1:header.rindex(")")].split(",")]
ports.remove("scan_out")
header = header[:header.index("(") + 1] + ",\n    ".join(ports) + ")"
body, count = re.subn(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: the netlist declares no scan_out output")
open(sys.argv[2], "w").write(header + ";" + body)
EOF

# HINTS
# A synthesis with inferred clock gates writes the folder hints, whose
# hints.lec names the keys that the job needs; else the stages serve.
hints=stages
needs=""
if [ -f "$base/hints/hints.lec" ]; then
  hints=hints
  needs=$(sed -n 's/^# the job needs //p' "$base/hints/hints.lec")
fi

# JOB
# scan_en is held at 0, the functional mode. The tap cells have no function.
# The RTL leaves some values open (x), which synthesis may fill as it likes.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$EQUIV_NAME/ref.v', '$EQUIV_NAME/ref.v.boxes']
  - ['$EQUIV_NAME/net.v', '$EQUIV_NAME/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$hints']
$needs
ignored_cells: ['TAPCELL*']
threads: $EQUIV_THREADS
budget_wall_s: 3600
report_json: '$EQUIV_NAME/report.json'
log_file: '$EQUIV_NAME/eqcheck.log'
EOF

# PROOF
# Only exit 0 is a proof. 1 is a difference and 2 no answer.
cd "$base"
exec eqcheck --config "$EQUIV_NAME/job.yaml"
