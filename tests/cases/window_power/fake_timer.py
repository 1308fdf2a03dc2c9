import os
import re

# A milliwatt for every cell pin toggle a nanosecond, scaled by CASE_VIRUS_SCALE for the virus. An
# instance name that keeps an escaped '$' is not found, as in OpenROAD.
with open(os.environ["OWN_RESULTS"], "w") as results:
    for line in open(os.environ["OWN_ENTRIES"]):
        name, scope, path = line.split()
        text = open(path).read()
        if "\\$" in text:
            print(f"FAIL  {path} gives activity to 2 pins and none to 4")
            raise SystemExit(0)
        duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
        depth = scope.count("/") + 1
        blocks = []
        toggles = 0
        for row in text.splitlines():
            if row.startswith("(INSTANCE ") or row == "(NET":
                blocks.append(row)
            elif row == ")":
                blocks = blocks[:-1]
            elif sum(block != "(NET" for block in blocks) == depth + 1 and "(TC " in row:
                toggles += int(re.search(r"\(TC (\d+)\)", row).group(1))
        power = 1e-3 * toggles / (duration / 1000)
        if name.startswith("virus:"):
            power *= float(os.environ.get("CASE_VIRUS_SCALE", "1"))
        results.write(f"{name} {power} {power / 2} {power / 2} 0.0 0.0 10 0\n")
