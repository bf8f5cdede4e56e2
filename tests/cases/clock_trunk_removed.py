#!/usr/bin/env python3
# a layout without its clock trunk: the root, branch and tap buffers are taken out of
# the components, and their pins out of the nets
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"{source} has no components")
components, removed = re.subn(r"^\s*- clock_trunk_\w+ .*?;\n", "", section.group(2), flags=re.M | re.S)
if removed == 0:
    sys.exit(f"{source} has no clock trunk buffers")
rest = re.sub(r" \( clock_trunk_\w+ \w+ \)", "", text[section.end():])
text = text[:section.start()] + f"COMPONENTS {int(section.group(1)) - removed} ;\n" + components + "END COMPONENTS" + rest
open(target, "w").write(text)
print(f"{removed} trunk buffers taken out of {source}")
