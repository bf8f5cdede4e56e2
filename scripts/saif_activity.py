#!/usr/bin/env python3
# The timer's SAIF reader matches names to pins of the instance that holds them, so the
# flat netlist's nets would go unmatched. This writes each net's activity onto its pins.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("scope", help="instance path of the design, such as pacarana_mp_tb/dut")
parser.add_argument("clock")
parser.add_argument("period_ps", type=float)
parser.add_argument("out")
args = parser.parse_args()

text = open(args.saif).read()
duration = re.search(r"\(DURATION\s+([\d.]+)\)", text)
timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
if not duration or not timescale or float(duration.group(1)) <= 0:
    sys.exit(f"{args.saif}: no DURATION or a time scale other than 1 ps")
duration = float(duration.group(1))

path = []
entries = []
scope = args.scope.split("/")
for token in re.finditer(r"\(INSTANCE\s+(\S+)|\(NET\b|\(([^()\s]+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)|\)", text):
    instance, net, high_zero, high_one, unknown, toggles = token.groups()
    if instance:
        path.append(instance.replace("\\", ""))
    elif token.group(0) == ")":
        if path:
            path.pop()
    elif token.group(0).startswith("(NET"):
        path.append("NET")
    elif net:
        level = [name for name in path if name != "NET"]
        if level[:len(scope)] != scope:
            continue
        inside = level[len(scope):]
        name = net.replace("\\", "")
        known = int(high_zero) + int(high_one)
        duty = int(high_one) / known if known else 0.0
        activity = int(toggles) * args.period_ps / duration
        entries.append((inside, name, activity, duty))
        path.append("TOKEN")

with open(args.out, "w") as out:
    out.write(f"""set activity_nets 0
set activity_missing 0
proc net_activity {{name activity duty}} {{
  set net [get_nets -quiet $name]
  if {{$net eq ""}} {{
    incr ::activity_missing
    return
  }}
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet $name]
  if {{[llength $pins]}} {{
    set_power_activity -pins $pins -activity $activity -duty $duty -clock {args.clock}
  }}
  if {{[llength $ports] && [get_property $ports direction] eq "input"}} {{
    set_power_activity -input_ports $ports -activity $activity -duty $duty -clock {args.clock}
  }}
  incr ::activity_nets
}}
proc pin_activity {{name activity duty}} {{
  set pin [get_pins -quiet $name]
  if {{$pin ne ""}} {{
    set_power_activity -pins $pin -activity $activity -duty $duty -clock {args.clock}
  }}
}}
""")
    for inside, name, activity, duty in entries:
        if inside:
            out.write(f"pin_activity {{{'/'.join(inside)}/{name}}} {activity:.6g} {duty:.4f}\n")
        else:
            out.write(f"net_activity {{{name}}} {activity:.6g} {duty:.4f}\n")
    out.write('puts "ACTIVITY nets $activity_nets missing $activity_missing"\n')
print(f"{args.out}: {len(entries)} signals over {duration:.0f} ps")
