#!/usr/bin/env python3
# a SPEF without the parasitics of the net from the req_valid port to its input buffer
import re
import sys

NET = "req_valid"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
index = re.search(rf"^(\*\d+)\s+{re.escape(NET)}\s*$", text, re.M)
reference = re.escape(index.group(1)) if index else re.escape(NET)
section = re.search(rf"^\*D_NET\s+{reference}\s.*?^\*END\s*$\n?", text, re.S | re.M)
if not section:
    sys.exit(f"{source} has no parasitics for net {NET}")
open(target, "w").write(text[:section.start()] + text[section.end():])
