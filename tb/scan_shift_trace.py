import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUFx|HB[0-9]xp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx")
CLOCK_GATE = re.compile(r"^ICGx")
NO_CHAIN = 0xFFFFFFFF


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.start = None
        self.flops = []
        self.domains = set()
        self.tiles = []
        self.error = None


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.unknown = {}
        self.conflicts = {}
        self.chains = {}
        self.roots = {}

    def body(self, name):
        body = self.modules.get(name)
        if body is None or body.get("attributes", {}).get("blackbox"):
            return None
        return body

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        body = self.body(name)
        drivers = {}
        unknown = {}
        conflicts = set()
        for port, value in body["ports"].items():
            if value["direction"] != "output":
                for index, bit in enumerate(value["bits"]):
                    drivers[bit] = (None, port, index)
        for cell, value in body["cells"].items():
            inner = self.body(value["type"])
            if inner is not None:
                directions = {port: item["direction"] for port, item in inner["ports"].items()}
            else:
                directions = value.get("port_directions", {})
            for pin, bits in value["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        if bit in drivers:
                            conflicts.add(bit)
                        drivers[bit] = (cell, pin, index)
                    elif pin not in directions:
                        unknown[bit] = (cell, pin, index)
        self.drivers[name] = drivers
        self.unknown[name] = unknown
        self.conflicts[name] = conflicts
        return drivers

    def port_bit(self, module, port, index):
        return self.body(module)["ports"][port]["bits"][index]

    def clock_root(self, module, bit):
        key = (module, bit)
        if key in self.roots:
            return self.roots[key]
        body = self.body(module)
        drivers = self.driver_map(module)
        root = None
        for _ in range(200):
            if not isinstance(bit, int):
                root = f"constant {bit}"
                break
            if bit not in drivers:
                root = "undriven"
                break
            cell, pin, index = drivers[bit]
            if cell is None:
                root = port_name(pin, index, body)
                break
            kind = body["cells"][cell]["type"]
            connections = body["cells"][cell]["connections"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = connections["A"][0]
            elif CLOCK_GATE.match(kind) and pin == "GCLK":
                bit = connections["CLK"][0]
            else:
                root = f"{kind} {cell}"
                break
        self.roots[key] = root
        return root

    def module_chains(self, module):
        if module in self.chains:
            return self.chains[module]
        body = self.body(module)
        outputs = body["ports"].get("scan_out", {"bits": []})["bits"]
        chains = [self.trace(module, index, bit) for index, bit in enumerate(outputs)]
        self.chains[module] = chains
        return chains

    def trace(self, module, index, bit):
        body = self.body(module)
        drivers = self.driver_map(module)
        chain = Chain(index)
        visited = set()
        while True:
            if not isinstance(bit, int):
                chain.error = f"tied to constant {bit}"
                return chain
            if bit not in drivers:
                if bit in self.unknown[module]:
                    cell, pin, _ = self.unknown[module][bit]
                    chain.error = f"reaches {body['cells'][cell]['type']} {cell}.{pin}"
                else:
                    chain.error = "undriven net"
                return chain
            if bit in self.conflicts[module]:
                chain.error = f"meets a net with several drivers, one of them {drivers[bit][0]}"
                return chain
            cell, pin, pin_index = drivers[bit]
            if cell is None:
                chain.start = (pin, pin_index)
                if pin != "scan_in" or pin_index != index:
                    chain.error = f"starts at {port_name(pin, pin_index, body)}"
                return chain
            if cell in visited:
                chain.error = f"loops through {cell}"
                return chain
            visited.add(cell)
            kind = body["cells"][cell]["type"]
            connections = body["cells"][cell]["connections"]
            if SCAN_FLOP.match(kind) and pin == "QN":
                chain.length += 1
                chain.inverted ^= 1
                chain.flops.append(cell)
                chain.domains.add(self.clock_root(module, connections["CLK"][0]))
                bit = connections["SI"][0]
            elif BUFFER.match(kind) and pin == "Y":
                bit = connections["A"][0]
            elif INVERTER.match(kind) and pin == "Y":
                chain.inverted ^= 1
                bit = connections["A"][0]
            elif self.body(kind) is not None and pin == "scan_out":
                inner = self.module_chains(kind)[pin_index]
                if inner.error is not None:
                    chain.error = f"passes {cell} chain {pin_index}, which {inner.error}"
                    return chain
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.tiles.append(f"{cell} chain {pin_index}")
                for domain in inner.domains:
                    port = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", domain)
                    if port is not None and port.group(1) in connections:
                        clock_bit = connections[port.group(1)][int(port.group(2) or 0)]
                        chain.domains.add(self.clock_root(module, clock_bit))
                    else:
                        chain.domains.add(f"{kind} {domain}")
                start_port, start_index = inner.start
                bit = connections[start_port][start_index]
            else:
                chain.error = f"reaches {kind} {cell}.{pin}"
                return chain


def port_name(port, index, body):
    if len(body["ports"][port]["bits"]) == 1:
        return port
    return f"{port}[{index}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("top")
    parser.add_argument("expected")
    parser.add_argument("--domain", action="append", default=[], help="CHAIN=CLOCK")
    parser.add_argument("--default-domain", default="clk")
    parser.add_argument("--tile-chains", type=int, default=0,
                        help="chains of each tile, which take the lowest chain numbers in tile order")
    arguments = parser.parse_args()

    with open(arguments.netlist_json) as file:
        design = Design(json.load(file)["modules"])
    if design.body(arguments.top) is None:
        print(f"trace: no module {arguments.top} in the netlist")
        return 1
    domains = {}
    for item in arguments.domain:
        chain, clock = item.split("=")
        domains[int(chain)] = clock

    chains = design.module_chains(arguments.top)
    failed = 0
    if not chains:
        print(f"trace: {arguments.top} has no scan_out port")
        failed += 1

    # clock of each chain
    for chain in chains:
        wanted = domains.get(chain.index, arguments.default_domain)
        if chain.error is None and chain.domains != {wanted}:
            chain.error = f"is clocked by {', '.join(sorted(chain.domains))}, not {wanted}"

    # chain 5t+i of the top is chain i of tile t
    if arguments.tile_chains:
        tiles = sum(1 for cell in design.body(arguments.top)["cells"].values() if cell["type"] == "ns_tile")
        for chain in chains[:tiles * arguments.tile_chains]:
            tile, index = divmod(chain.index, arguments.tile_chains)
            wanted = [f"u_tile_{tile} chain {index}"]
            if chain.error is None and chain.tiles != wanted:
                chain.error = f"passes {', '.join(chain.tiles) or 'no tile'}, not {wanted[0]}"

    # every scan flop on exactly one chain, in each module that was traced
    for module, module_chains in design.chains.items():
        owner = {}
        for chain in module_chains:
            for flop in chain.flops:
                owner.setdefault(flop, []).append(chain.index)
        total = sum(1 for cell in design.body(module)["cells"].values() if SCAN_FLOP.match(cell["type"]))
        shared = [flop for flop, indices in owner.items() if len(indices) > 1]
        print(f"trace: {module} has {total} scan flops, {len(owner)} of them on its "
              f"{len(module_chains)} chains")
        if total == 0:
            print(f"trace: {module} has no scan flops")
            failed += 1
        elif len(owner) != total:
            print(f"trace: {module}: {total - len(owner)} scan flops are on no chain")
            failed += 1
        for flop in shared[:10]:
            print(f"trace: {module}: {flop} is on chains {owner[flop]}")
        failed += len(shared)
        for chain in module_chains:
            if chain.error is not None:
                print(f"trace: {module} chain {chain.index} {chain.error}")
                failed += 1

    with open(arguments.expected, "w") as file:
        for chain in chains:
            if chain.error is None:
                file.write(f"{chain.length * 2 + chain.inverted:08x}\n")
            else:
                file.write(f"{NO_CHAIN:08x}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
