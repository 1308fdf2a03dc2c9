import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import InputError, read_netlist

KIT_MODEL_PATTERNS = ["asap7sc7p5t_*_RVT_TT_*.v", "empty.v"]
VT_SUFFIXES = ("L", "SL")
SEQUENTIAL = re.compile(r"\baltos_(dff|latch)")


def model_folder():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow, "platforms", "asap7", "verilog", "stdcell")


def model_files():
    folder = model_folder()
    files = []
    for pattern in KIT_MODEL_PATTERNS:
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise InputError(f"no cell models {pattern} under {folder}")
        files.extend(found)
    return files


def read_models(files):
    models = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, _, port_list, body = match.groups()
            ports = [p.strip() for p in (port_list or "").split(",") if p.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            missing = [p for p in ports if p not in directions]
            if missing:
                raise InputError(f"{path}: module {name} declares no direction for {', '.join(missing)}")
            sequential = bool(SEQUENTIAL.search(body)) and not name.startswith("ICG")
            models[name] = {"ports": ports, "directions": directions, "sequential": sequential}
    return models


# Each LVT or SLVT cell is its RVT model, which has the same function. Flip-flop and latch
# outputs get a small delay, because a zero-delay netlist whose clock branches pass different
# numbers of buffers and gates otherwise races at every edge.
def write_wrappers(masters, out_path, delay_ns=0.01):
    files = model_files()
    models = read_models(files)
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", master)
        if not match or match.group(2) not in VT_SUFFIXES + ("R",):
            raise InputError(f"cell {master} is not an ASAP7 7.5-track cell")
        base, vt = match.groups()
        model = models.get(f"{base}_ASAP7_75t_R")
        if model is None:
            raise InputError(f"no kit model for {master}")
        if vt == "R":
            continue
        ports = model["ports"]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['directions'][port]} {port};")
        if model["sequential"]:
            outputs = [p for p in ports if model["directions"][p] == "output"]
            for port in outputs:
                lines.append(f"  wire {port}_cell;")
            for port in outputs:
                lines.append(f"  assign #{delay_ns} {port} = {port}_cell;")
            inner = [f".{p}({p}_cell)" if p in outputs else f".{p}({p})" for p in ports]
        else:
            inner = [f".{p}({p})" for p in ports]
        if ports:
            lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(inner)});")
        else:
            lines.append(f"  {base}_ASAP7_75t_R model ();")
        lines.append("endmodule")
        lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    return files + [out_path]


def main():

    parser = argparse.ArgumentParser(description="models of the cells that netlists use, from the kit's own")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True, help="file of the cell modules")
    parser.add_argument("--list", required=True, help="file list of the kit's models and the cell modules")
    args = parser.parse_args()
    try:
        masters = set()
        blocks = set()
        for path in args.netlist:
            modules = read_netlist(path)
            blocks |= set(modules)
            for module in modules.values():
                masters |= {instance.master for instance in module.instances}
        files = write_wrappers(masters - blocks, args.out)
    except InputError as error:
        print(f"FAIL  cell models: {error}")
        return 1
    with open(args.list, "w") as out:
        out.write("\n".join(files) + "\n")
    print(f"{len(masters - blocks)} cells from {len(files) - 1} model files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
