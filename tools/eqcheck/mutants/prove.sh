#!/bin/bash
# prove.sh SOURCE WORK LIBS... : each row of proofs.txt, the patched sources against their mutant
here=$(cd $(dirname $0) && pwd)
source=$(realpath $1)
work=$2
shift 2
libs="$*"
libargs=$(for lib in $libs; do echo -n " --lib $lib"; done)
liblist=$(echo $libs | sed 's/ /, /g')
failed=0

grep -v '^#' $here/proofs.txt | while read name top patch wrapper clock reset unset expected; do
  run=$work/$name
  rm -rf $run && mkdir -p $run/in $run/src
  cp -r $source/rtl $run/src/
  patch -d $run/src -p1 -s --no-backup-if-mismatch < $here/$patch.patch || { echo "FAIL  $name: patch"; continue; }
  golden=$(sed "s|^|$source/|" $source/rtl/files.f)
  candidate=$(sed "s|^|$run/src/|" $source/rtl/files.f)
  if [ "$wrapper" != "-" ]; then
    golden="$golden $here/$wrapper.sv"
    candidate="$candidate $here/${wrapper}_mutant.sv"
  fi
  gatesyn ref --top $top $libargs --findings $run/in/ref.findings -o $run/in/ref.v $golden > $run/ref.log 2>&1 \
    || { echo "FAIL  $name: reference netlist (see $run/ref.log)"; continue; }
  gatesyn --top $top $libargs --threads 1 --same-polarity -o $run/in/net.v $candidate > $run/synth.log 2>&1 \
    || { echo "FAIL  $name: mutant netlist (see $run/synth.log)"; continue; }
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$liblist]"
    echo "coarse_cells: true"
    echo "clock: [$clock]"
    echo "control_rule: off"
    echo "crossings: best_effort"
    echo "golden_x: free"
    echo "registers: free"
    echo "mode: reset"
    echo "reset: {${reset/:/: }}"
    echo "reset_cycles: 8"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: 2"
    echo "budget_wall_s: 1500"
    [ "$unset" != "-" ] && echo "unset_registers: $unset"
  } > $run/job.yaml
  (cd $run && eqcheck --config job.yaml > run.log 2>&1)
  verdict=$(grep -o "Verdict: [A-Z-]*" $run/run.log | tail -1 | cut -d' ' -f2)
  if [ "$verdict" = "$expected" ]; then
    echo "PASS  $name $top: $verdict"
  else
    echo "FAIL  $name $top: ${verdict:-no verdict}, expected $expected (see $run/run.log)"
  fi
done | tee $work/summary.txt
! grep -q "^FAIL" $work/summary.txt
