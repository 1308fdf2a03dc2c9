import os
import re

# A milliwatt for every cell pin toggle a nanosecond, three for a pin of _001_ in CASE_HEAVY, scaled
# by CASE_VIRUS_SCALE for the virus. CASE_UNEVEN doubles every 1,000-cycle window of the workload,
# CASE_CLOCK a clock network above its full-rate figure and CASE_LEAKY a leakage above every
# cell's. An instance name that keeps an escaped '$' is not found, as in OpenROAD.
WEIGHTS = {"_001_": 3.0} if os.environ.get("CASE_HEAVY") else {}

with open(os.environ["OWN_RESULTS"], "w") as results:
    for line in open(os.environ["OWN_ENTRIES"]):
        name, scope, path = line.split()
        if path == "-":
            results.write(f"{name} 0.0 0.0 0.0 0.0 0.0 0 10\n")
            continue
        text = open(path).read()
        if "\\$" in text:
            print(f"FAIL  {path} gives activity to 2 pins and none to 4")
            raise SystemExit(0)
        duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
        depth = scope.count("/") + 1
        blocks = []
        toggles = 0.0
        for row in text.splitlines():
            if row.startswith("(INSTANCE ") or row == "(NET":
                blocks.append(row)
            elif row == ")":
                blocks = blocks[:-1]
            elif sum(block != "(NET" for block in blocks) == depth + 1 and "(TC " in row:
                instance = [block for block in blocks if block != "(NET"][-1][len("(INSTANCE "):]
                toggles += WEIGHTS.get(instance, 1.0) * int(re.search(r"\(TC (\d+)\)", row).group(1))
        power = 1e-3 * toggles / (duration / 1000)
        if name.startswith("virus:"):
            power *= float(os.environ.get("CASE_VIRUS_SCALE", "1"))
        if os.environ.get("CASE_UNEVEN") and duration == 1000000 and not name.startswith("virus:"):
            power *= 2
        clock = 1e-3 if os.environ.get("CASE_CLOCK") else 0.0
        leakage = 1e-3 if os.environ.get("CASE_LEAKY") else 0.0
        results.write(f"{name} {power + clock + leakage} {power / 2} {power / 2} {leakage} {clock} 10 0\n")
