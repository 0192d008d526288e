#!/usr/bin/env python3
import re
import sys

source, island, target = sys.argv[1:4]
prefix = island + "_"
text = open(source).read()
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS")
kept = []
removed = 0
for line in text[start:end].split(";"):
    match = re.match(r"\s*- (\S+) ", line)
    if match and match.group(1).startswith(prefix):
        removed += 1
        continue
    kept.append(line)
if removed == 0:
    sys.exit(f"island off: no cell of {island} in {source}")
components = ";".join(kept)
text = text[:start] + components + text[end:]
text = re.sub(r"\( %s\S+ \S+ \)" % re.escape(prefix), "", text)
open(target, "w").write(text)
print(f"island off: {removed} cells of {island} taken out")
