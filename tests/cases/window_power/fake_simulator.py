import os
import re
import sys

CYCLES = {"workload": 3000, "virus": 2500}

arguments = dict(re.match(r"^\+(\w+)=(.*)$", word).groups() for word in sys.argv[1:] if word.startswith("+"))
test = arguments["test"]
if "dump" in arguments:
    with open(arguments["dump"], "w") as dump:
        dump.write(f"{test} {arguments['window_start']}\n")
    print(f"WINDOW {arguments['window_start']} {arguments['window_cycles']}")
    sys.exit(0)
print(f"FIGURE cycles {CYCLES[test]}")
print("BENCH FAIL 3 errors" if os.environ.get("CASE_BENCH") == "fail" else "BENCH PASS")
