import argparse
import json
import re
import sys

FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, body, library):
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.library = library
        self.sinks = {}
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            directions = self.directions(cell)
            for pin, bits in cell["connections"].items():
                for offset, bit in enumerate(bits):
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell_name, pin, offset)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, pin, offset))
        self.outputs = {}
        for port, body in self.ports.items():
            for offset, bit in enumerate(body["bits"]):
                if body["direction"] == "output":
                    self.outputs.setdefault(bit, []).append((port, offset))
                else:
                    self.drivers[bit] = (None, port, offset)

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.library.get(cell["type"])
        if module is None:
            return {}
        return {port: body["direction"] for port, body in module["ports"].items()}

    def port_bit(self, port, offset):
        return self.ports[port]["bits"][offset]


class Tracer:
    def __init__(self, design):
        self.library = design["modules"]
        self.modules = {}
        self.cache = {}

    def module(self, name):
        if name not in self.modules:
            self.modules[name] = Module(self.library[name], self.library)
        return self.modules[name]

    def is_partition(self, type_name):
        body = self.library.get(type_name)
        return body is not None and "blackbox" not in body.get("attributes", {}) and body["cells"]

    # scan sinks reached from a net through buffers and inverters, with the
    # inversions on the way
    def scan_sinks(self, module, bit):
        found = []
        stack = [(bit, 0, 0)]
        seen = set()
        while stack:
            net, inversions, buffers = stack.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for port, offset in module.outputs.get(net, []):
                if port == "scan_out":
                    found.append(("out", offset, inversions, buffers))
            for cell_name, pin, offset in module.sinks.get(net, []):
                cell = module.cells[cell_name]
                kind = cell["type"]
                if FLOP.match(kind) and pin == "SI":
                    found.append(("flop", cell_name, inversions, buffers))
                elif self.is_partition(kind) and pin == "scan_in":
                    found.append(("partition", (cell_name, offset), inversions, buffers))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    invert = 1 if INVERTER.match(kind) else 0
                    stack.append((cell["connections"]["Y"][0], inversions + invert, buffers + 1))
        return found

    # one chain of a module, from its scan_in bit to the scan_out bit it reaches
    def trace(self, module_name, index):
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.module(module_name)
        chain = {"flops": 0, "inversions": 0, "buffers": 0, "first": None, "last": None,
                 "exit": None, "error": None, "members": []}
        bit = module.port_bit("scan_in", index)
        where = f"scan_in[{index}]"
        visited = set()
        while True:
            sinks = self.scan_sinks(module, bit)
            if not sinks:
                chain["error"] = f"no scan input after {where}"
                break
            if len(sinks) > 1:
                names = ", ".join(str(sink[1]) for sink in sinks[:4])
                chain["error"] = f"{where} forks to {len(sinks)} scan inputs ({names})"
                break
            kind, target, inversions, buffers = sinks[0]
            chain["inversions"] += inversions
            chain["buffers"] += buffers
            if kind == "out":
                chain["exit"] = target
                break
            if kind == "flop":
                if target in visited:
                    chain["error"] = f"loop at {target}"
                    break
                visited.add(target)
                cell = module.cells[target]
                output = "QN" if "QN" in cell["connections"] else "Q"
                chain["flops"] += 1
                chain["inversions"] += output == "QN"
                chain["first"] = chain["first"] or target
                chain["last"] = target
                chain["members"].append((None, target))
                bit = cell["connections"][output][0]
                where = target
                continue
            instance, offset = target
            inner = self.trace(module.cells[instance]["type"], offset)
            if inner["error"]:
                chain["error"] = f"{instance}: {inner['error']}"
                break
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            chain["buffers"] += inner["buffers"]
            chain["first"] = chain["first"] or f"{instance}/{inner['first']}"
            chain["last"] = f"{instance}/{inner['last']}"
            chain["members"].extend((instance, flop) for _, flop in inner["members"])
            bit = module.cells[instance]["connections"]["scan_out"][inner["exit"]]
            where = f"{instance}.scan_out[{inner['exit']}]"
        self.cache[key] = chain
        return chain

    # every load behind a net, through buffers and inverters
    def loads(self, module, bit):
        found = []
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for port, offset in module.outputs.get(net, []):
                found.append((None, port))
            for cell_name, pin, offset in module.sinks.get(net, []):
                kind = module.cells[cell_name]["type"]
                if (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    stack.append(module.cells[cell_name]["connections"]["Y"][0])
                else:
                    found.append((cell_name, pin))
        return found

    # A partition's scan input that reaches only scan flops' SI pins, whose
    # SE pins the scan enable drives, carries no functional path while the
    # enable is held at 0. Returns the reasons where it doesn't.
    def scan_input_faults(self, module_name, index):
        module = self.module(module_name)
        faults = []
        for cell_name, pin in self.loads(module, module.port_bit("scan_in", index)):
            if cell_name is None:
                faults.append(f"reaches output {pin}")
                continue
            cell = module.cells[cell_name]
            if not (FLOP.match(cell["type"]) and pin == "SI"):
                faults.append(f"reaches {cell_name}/{pin} ({cell['type']})")
            elif self.source_port(module, cell["connections"]["SE"][0]) != "scan_en":
                faults.append(f"reaches {cell_name}/SI, whose SE the scan enable does not drive")
        return faults

    # the input port behind a net, through buffers, inverters and clock gates
    def source_port(self, module, bit):
        for _ in range(64):
            driver = module.drivers.get(bit)
            if driver is None:
                return None
            cell_name, pin, _ = driver
            if cell_name is None:
                return pin
            cell = module.cells[cell_name]
            if CLOCK_GATE.match(cell["type"]):
                bit = cell["connections"]["CLK"][0]
            elif BUFFER.match(cell["type"]) or INVERTER.match(cell["type"]):
                bit = cell["connections"]["A"][0]
            else:
                return None
        return None

    # the level's input port behind a chain flop's clock pin
    def clock_port(self, top, instance, flop):
        if instance is None:
            return self.source_port(top, top.cells[flop]["connections"]["CLK"][0])
        partition = self.module(top.cells[instance]["type"])
        port = self.source_port(partition, partition.cells[flop]["connections"]["CLK"][0])
        if port is None:
            return None
        return self.source_port(top, top.cells[instance]["connections"][port][0])

    def count_flops(self, module_name):
        module = self.module(module_name)
        count = 0
        for cell in module.cells.values():
            if FLOP.match(cell["type"]):
                count += 1
            elif self.is_partition(cell["type"]):
                count += self.count_flops(cell["type"])
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.json) as stream:
        design = json.load(stream)
    tracer = Tracer(design)
    top = tracer.module(args.top)
    failures = 0

    # chains
    count = len(top.ports["scan_in"]["bits"])
    chains = []
    chained = 0
    clock_inputs = set()
    lines = [f"{'chain':<5} {'clock':<6} {'flops':>6} {'invert':>6} {'buffers':>7}  {'first':<48} last"]
    for index in range(count):
        chain = tracer.trace(args.top, index)
        if chain["error"] is None and chain["exit"] != index:
            chain["error"] = f"scan_in[{index}] comes out at scan_out[{chain['exit']}]"
        if chain["error"] is None and chain["flops"] == 0:
            chain["error"] = f"scan_in[{index}] reaches scan_out[{index}] through no flop"
        clocks = {tracer.clock_port(top, instance, flop) or "?" for instance, flop in chain["members"]}
        chain["clock"] = ",".join(sorted(clocks))
        chained += chain["flops"]
        invert = chain["inversions"] % 2
        if chain["error"]:
            print(f"FAIL chain {index}: {chain['error']}")
            failures += 1
        lines.append(f"{index:<5} {chain['clock']:<6} {chain['flops']:>6} {invert:>6} "
                     f"{chain['buffers']:>7}  {str(chain['first']):<48} {chain['last']}")
        chains.append((chain["flops"], invert))
        clock_inputs |= clocks

    # The top's functional constraints take the partitions' scan inputs out
    # of setup timing, which holds only while each feeds scan inputs alone.
    partitions = sorted({cell["type"] for cell in top.cells.values() if tracer.is_partition(cell["type"])})
    checked = 0
    for name in partitions:
        for index in range(len(tracer.module(name).ports["scan_in"]["bits"])):
            faults = tracer.scan_input_faults(name, index)
            checked += 1
            for fault in faults:
                print(f"FAIL {name} scan_in[{index}]: {fault}")
            failures += bool(faults)
    if partitions:
        lines.append(f"partition scan inputs feeding only SI pins under scan_en: {checked} checked")

    # every scan flop of the level and its partitions lies on a chain
    total = tracer.count_flops(args.top)
    lines.append("")
    lines.append(f"scan flops {total}, on chains {chained}")
    if chained != total:
        print(f"FAIL chains: {total - chained} of {total} scan flops lie on no chain")
        failures += 1
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # parameters and the instance for the shift bench
    inverting = "".join(str(invert) for _, invert in reversed(chains))
    header = [f"localparam int CHAINS = {count};",
              f"localparam logic [CHAINS-1:0] INVERT = {count}'b{inverting};",
              "",
              "function automatic int chain_length(int chain);",
              "  case (chain)"]
    header += [f"    {index}: return {flops};" for index, (flops, _) in enumerate(chains)]
    header += ["    default: return 0;", "  endcase", "endfunction"]
    with open(args.header, "w") as stream:
        stream.write("\n".join(header) + "\n")

    instance = [f"{args.top} dut ("]
    connections = []
    for name in top.ports:
        body = top.ports[name]
        if name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"  .{name}({name})")
        elif body["direction"] == "input" and name in clock_inputs:
            connections.append(f"  .{name}(clock)")
        elif body["direction"] == "input":
            connections.append(f"  .{name}('0)")
        else:
            connections.append(f"  .{name}()")
    instance.append(",\n".join(connections))
    instance.append(");")
    with open(args.instance, "w") as stream:
        stream.write("\n".join(instance) + "\n")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
