#!/usr/bin/env python3
"""Proof that a merge tree's clock gate opens whenever a gate below it does."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The gate model passes its clock through the enable, and asserts that its enable is never
# high while its own clock input is stopped. With clk held at 1, a leaf gate's clock input
# is its group gate's enable, so the assertion is the implication to be proved.
GATE_MODEL = """
module rdh_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk && (enable || test_enable);
  always_comb begin
    assert (!enable || clk);
  end
endmodule
"""

# the tree gate and the four gates of each of its three nodes at depth 2
PROOFS = [("rdh_tree", "-set clk 1 -set test_enable 0",
           ["rtl/rdh_pkg.sv", "rtl/rdh_tree_node.sv", "rtl/rdh_tree.sv"], 13)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", default="",
                        help="FILE:TERM, proves a copy of the RTL with TERM of the clock request in FILE replaced by 1'b0 "
                             "(a deliberate bad input)")
    args = parser.parse_args()

    failed = []
    with tempfile.TemporaryDirectory() as work:
        work = pathlib.Path(work)
        rtl = ROOT
        if args.drop:
            name, term = args.drop.split(":", 1)
            rtl = work / "copy"
            (rtl / "rtl").mkdir(parents=True)
            for source in (ROOT / "rtl").glob("*.sv"):
                (rtl / "rtl" / source.name).write_text(source.read_text())
            lines = (rtl / name).read_text().splitlines(keepends=True)
            request = [i for i, line in enumerate(lines) if "assign clock_request" in line]
            if len(request) != 1 or term not in lines[request[0]]:
                sys.exit(f"gate enables: FAIL {term} not found in the clock request of {name}")
            lines[request[0]] = lines[request[0]].replace(term, "1'b0", 1)
            (rtl / name).write_text("".join(lines))
        (work / "gate.sv").write_text(GATE_MODEL)
        for top, settings, files, count in PROOFS:
            sources = [str(rtl / name) for name in files] + [str(work / "gate.sv")]
            # The modules' own clocked checks are left out, so that only the gate model's are
            # proved. Registers are free variables in a combinational proof, so every state is covered
            script = (f"read_slang {' '.join(sources)} --top {top}; hierarchy -top {top}; proc; "
                      f"chformal -remove r:TRG_WIDTH>0; flatten; expose -evert-dff; opt_clean; chformal -lower; select -assert-count {count} t:$assert; "
                      f"sat {settings} -prove-asserts -verify -show-ports")
            result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                                    timeout=600)
            log = result.stdout + result.stderr
            (pathlib.Path(ROOT / "build") / f"gate_enables_{top}.log").parent.mkdir(exist_ok=True)
            (ROOT / "build" / f"gate_enables_{top}.log").write_text(log)
            asserts = len(re.findall(r"^Import proof for assert", log, re.MULTILINE))
            if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS" in log:
                print(f"gate enables: {top}: {asserts} gate enables proved")
            else:
                print(f"gate enables: {top}: not proved (build/gate_enables_{top}.log)")
                failed.append(top)

    if failed:
        print(f"gate enables: FAIL {' '.join(failed)}")
        sys.exit(1)
    print("gate enables: PASS")


if __name__ == "__main__":
    main()
