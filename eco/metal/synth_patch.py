#!/usr/bin/env python3
"""Synthesizes the metal stepping's patch (eco/metal/patch.v) onto the spare cells' types."""
import gzip
import os
import re
import subprocess
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GATE_LIBS = [f"asap7sc7p5t_{group}_SLVT_SS_nldm_{date}.lib.gz" for group, date in
             (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))]
FLOP_LIB = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# One drive of each spare gate's function; the mapping script may take any drive
SPARE_GATES = {"INVx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AO21x2", "OA21x2",
               "XOR2x1", "XNOR2x1", "AND4x1", "AND5x1", "BUFx4"}


def main():
    source, output = sys.argv[1], sys.argv[2]
    folder = os.path.dirname(os.path.abspath(output))
    libs = [os.path.join(LIBRARY, name) for name in GATE_LIBS]
    flop_lib = os.path.join(LIBRARY, FLOP_LIB)
    if not os.path.isfile(flop_lib):
        flop_lib += ".gz"
    for path in libs + [flop_lib]:
        if not os.path.isfile(path):
            sys.exit(f"synth_patch: no library {path}")
    # ABC reads one Liberty, uncompressed: the spare gates' cells under one header
    allowed = {f"{gate}_ASAP7_75t_SL" for gate in SPARE_GATES}
    header = None
    cells = {}
    for path in libs:
        with gzip.open(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M).start()
        header = header or text[:first]
        for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            depth = 0
            for index in range(found.end(), len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            cells[found.group(1)] = text[found.start():index + 1]
    missing = allowed - set(cells)
    if missing:
        sys.exit(f"synth_patch: spare gates missing from the libraries: {sorted(missing)}")
    spare_lib = os.path.join(folder, "spare_gates.lib")
    with open(spare_lib, "w") as handle:
        handle.write(header + "\n".join(cells[name] for name in sorted(allowed)) + "\n}\n")
    liberty = f"-liberty {spare_lib}"
    with open(source) as handle:
        modules = re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    steps = []
    for module in modules:
        steps += [
            "design -reset",
            f"read_liberty -lib {flop_lib}",
            f"read_liberty -lib {spare_lib}",
            f"read_verilog {source}",
            f"hierarchy -check -top {module}",
            "synth -flatten -noabc",
            f"abc {liberty}",
            "opt_clean -purge",
            "check -assert",
            "stat",
            f"write_verilog -noattr -noexpr {output}.{module}",
        ]
    script = "\n".join(steps)
    result = subprocess.run(["yosys", "-q", "-l", output + ".log", "-p", script])
    if result.returncode:
        sys.exit(f"synth_patch: yosys failed ({result.returncode}), see {output}.log")
    with open(output, "w") as joined:
        for module in modules:
            with open(f"{output}.{module}") as part:
                joined.write(part.read())
            os.remove(f"{output}.{module}")


if __name__ == "__main__":
    main()
