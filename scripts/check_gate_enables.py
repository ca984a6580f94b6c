#!/usr/bin/env python3
"""Proof that the port group and tree clock gates open whenever a gate below them does."""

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

# the port group of rdh.sv, with the same enable
PORT_GROUP = """
module proof_port_group
  import rdh_pkg::*;
(
  input  logic rst,
  input  logic [3:0] port_enable,
  input  logic [3:0] in_valid,
  input  logic [4*TAG_W-1:0] in_tag,
  input  logic [4*TOTAL_W-1:0] in_total,
  input  logic [4*DATA_W-1:0] in_data,
  input  logic [3:0] out_ready
);
  logic [3:0] port_request;
  logic group_clk;
  rdh_clock_gate u_gate_group (.clk(1'b1), .enable(rst || (|port_request)), .test_enable(1'b0), .gated_clk(group_clk));
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic in_ready;
    logic out_valid;
    logic [TAG_W-1:0] out_tag;
    logic [TOTAL_W-1:0] out_total;
    logic [DATA_W-1:0] out_data;
    rdh_port_buffer u_buffer (
      .clk(group_clk), .rst(rst), .test_enable(1'b0), .port_enable(port_enable[p]),
      .in_valid(in_valid[p]), .in_ready(in_ready), .in_tag(in_tag[p*TAG_W +: TAG_W]),
      .in_total(in_total[p*TOTAL_W +: TOTAL_W]), .in_data(in_data[p*DATA_W +: DATA_W]),
      .out_valid(out_valid), .out_tag(out_tag), .out_total(out_total), .out_data(out_data),
      .out_ready(out_ready[p]), .clock_request(port_request[p]));
  end
endmodule
"""

# one group gate and the leaf gates below it: three a port buffer, four a node at depth 2
PROOFS = [("proof_port_group", "", ["rtl/rdh_pkg.sv", "rtl/rdh_port_buffer.sv"], 13),
          ("rdh_tree", "-set clk 1 -set test_enable 0",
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
        (work / "port_group.sv").write_text(PORT_GROUP)
        for top, settings, files, count in PROOFS:
            sources = [str(rtl / name) for name in files] + [str(work / "gate.sv")]
            if top == "proof_port_group":
                sources.append(str(work / "port_group.sv"))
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
