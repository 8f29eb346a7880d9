import re
import sys

port, source, target = sys.argv[1:4]

text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"remove_port: {source} has no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]

# the port's net stays as a wire of the same width
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port} in {source}")
open(target, "w").write(text)
