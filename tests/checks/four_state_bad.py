# bad input for four_state.sh: the flop behind one control output of the tile takes its own
# output as data, so it keeps the unknown value it starts with and no reset clears it
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: four_state_bad.py NETLIST OUT [PORT]")
source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) == 4 else "out_valid"

text = open(source).read()
module = re.search(r"^module ns_tile\(.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"{source} has no module ns_tile")
body = module.group(0)

# driver of each net in the module
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
drivers = {}
cells = []
for match in instance.finditer(body):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    cells.append((match, pins))
    for name in ("Y", "QN", "Q"):
        if name in pins:
            drivers[pins[name]] = (match, pins)

# walk back through buffers and inverters to the flop
net = port
for _ in range(20):
    if net not in drivers:
        sys.exit(f"nothing drives {net}")
    match, pins = drivers[net]
    if "CLK" in pins and "D" in pins:
        break
    if set(pins) != {"A", "Y"}:
        sys.exit(f"{port} is driven through {match.group(1)}, not a buffer chain")
    net = pins["A"]
else:
    sys.exit(f"no flop found behind {port}")

output = pins.get("QN", pins.get("Q"))
cell_text = match.group(0)
edited = re.sub(r"\.D\([^()]*\)", f".D({output})", cell_text, count=1)
start = module.start() + match.start()
text = text[:start] + edited + text[start + len(cell_text):]
open(target, "w").write(text)
print(f"{match.group(2)} ({match.group(1)}) behind {port} now takes {output} as data")
