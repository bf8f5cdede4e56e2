#!/usr/bin/env python3
# functional constraints whose bound from hresetn covers its path to hreadyout without a bound of
# that path's own, as the constraints read before the path had one
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^set_max_delay[ \t]+\S+[ \t]+-ignore_clock_latency[ \t]+-from[ \t]+\[get_ports hresetn\][ \t]+"
                      r"-to[ \t]+\[get_ports hreadyout\][ \t]*\n", "", text, flags=re.M)
if count != 1:
    sys.exit(f"{source} has {count} bounds from hresetn to hreadyout, not one")
if not re.search(r"^set_max_delay[ \t]+\S+[ \t]+-ignore_clock_latency[ \t]+-from[ \t]+\[get_ports hresetn\][ \t]*$", text, re.M):
    sys.exit(f"{source} has no bound from hresetn alone")
open(target, "w").write(text)
