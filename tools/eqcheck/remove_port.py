import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
kept = ", ".join(p for p in ports if p != port)
text = text[: header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"remove_port: no output {port} in {netlist}")
open(out, "w").write(text)
