#!/usr/bin/env python3
"""Four-state simulation: no control output of rdh is unknown after reset."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        sys.stdout.write(result.stderr[-4000:])
        raise SystemExit(f"xprop: command failed: {' '.join(command[:3])}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xprop")
    parser.add_argument("--break-reset", default="",
                        help="hold this register at its start value in the converted RTL (a deliberate bad input)")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = " ".join(str(ROOT / name) for name in design["files"])

    # icarus cannot read every construct of the rtl, so yosys writes it out as plain verilog first
    models = [ROOT / "rtl/models/fakeregfile_128x64.sv", ROOT / "tb/models/ICGx1_ASAP7_75t_L.v"]
    blackboxes = " ".join(str(m) for m in models)
    script = (f"read_verilog -sv -lib {blackboxes}; read_slang {files} --top rdh; "
              f"hierarchy -top rdh; chformal -remove; proc; opt_clean; "
              f"write_verilog -noattr {out / 'rdh_plain.v'}")
    run(["yosys", "-q", "-p", script], cwd=ROOT)

    plain = out / "rdh_plain.v"
    if args.break_reset:
        # the register keeps its own value, so its reset is lost
        text = plain.read_text()
        name = re.escape(args.break_reset)
        pattern = re.compile(rf"(\\{name} +<= )[^;]+;")
        text, count = pattern.subn(rf"\g<1>\\{args.break_reset} ;", text, count=1)
        if count != 1:
            raise SystemExit(f"xprop: no register '{args.break_reset}' to break")
        plain.write_text(text)

    run(["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "xcheck_tb",
         str(ROOT / "tb/xcheck_tb.v"), str(plain)] + [str(m) for m in models], cwd=ROOT)
    log = run(["vvp", "-n", str(out / "xcheck.vvp")], cwd=ROOT)
    (out / "xcheck.log").write_text(log)
    sys.stdout.write(log)

    lines = [line for line in log.splitlines() if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
    if lines != ["XCHECK PASS"]:
        raise SystemExit("xprop: FAIL")
    print("xprop: PASS")


if __name__ == "__main__":
    main()
