#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){},;.=:\[\]]")
CELL_NAME = re.compile(r"^(\s*\w+?)_ASAP7_75t_(L|SL)(\s)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PARTITION = "siu_lane"
SEARCH_DEPTH = 16
PATTERN_BITS = 256   # bits that pass the whole of the longest chain


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return TOKEN.findall(text)


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        first = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            second = int(tokens[position + 4])
            step = -1 if first >= second else 1
            bits = [f"{token}[{index}]" for index in range(first, second + step, step)]
            return bits, position + 6
        return [f"{token}[{first}]"], position + 4
    return module.bits(token), position + 1


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    module.aliases[target] = source
            position += 1
        else:
            master, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = parse_expression(tokens, position + 3, module)
                pins[pin] = bits
                position += 1
            module.instances[name] = (master, pins)
            position += 2
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, partition=None):
        self.module = module
        self.partition = partition
        self.loads = {}
        self.pins = {}
        self.flops = []
        for name, (master, pins) in module.instances.items():
            if PHYSICAL_ONLY.match(master):
                continue
            if SCAN_FLOP.match(master):
                self.flops.append(name)
            self.pins[name] = {}
            for pin, bits in pins.items():
                bit_names = self.pin_bits(master, pin, len(bits))
                for bit_name, net in zip(bit_names, bits):
                    if net is None:
                        continue
                    net = module.canonical(net)
                    self.pins[name][bit_name] = net
                    self.loads.setdefault(net, []).append((name, bit_name))
        self.outputs = {}
        for port in module.ports:
            if port == "scan_out":
                for bit in module.bits(port):
                    self.outputs.setdefault(module.canonical(bit), []).append(bit)

    def pin_bits(self, master, pin, width):
        if master == PARTITION and self.partition is not None:
            return self.partition.bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def master(self, instance):
        return self.module.instances[instance][0]

    # Chain elements reached from a net through buffers and inverters:
    # (kind, instance, pin, inversions) with kind flop, partition or port.
    def next_elements(self, net):
        found = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inversions in frontier:
                for port in self.outputs.get(current, []):
                    found.append(("port", None, port, inversions))
                for instance, pin in self.loads.get(current, []):
                    master = self.master(instance)
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", instance, pin, inversions))
                    elif master == PARTITION and pin.startswith("scan_in["):
                        found.append(("partition", instance, pin, inversions))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        output = self.pins[instance].get("Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            following.append((output, inversions + bool(INVERTER.match(master))))
            frontier = following
            if not frontier:
                break
        return found


# CHAIN WALK
class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.end = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.partitions = []
        self.problems = []


def walk(graph, scan_in, partition_chains):
    chain = Chain(scan_in)
    net = graph.module.canonical(scan_in)
    visited = set()
    while True:
        elements = graph.next_elements(net)
        if len(elements) > 1:
            names = ", ".join(f"{element[1] or ''}/{element[2]}" for element in elements)
            chain.problems.append(f"chain forks after {chain.length} flops to {names}")
            elements = [element for element in elements if not dead_end(graph, element)][:1]
        if not elements:
            chain.problems.append(f"chain breaks after {chain.length} flops at net {net}")
            return chain
        kind, instance, pin, inversions = elements[0]
        chain.inversions += inversions
        if kind == "port":
            chain.end = pin
            return chain
        if (instance, pin) in visited:
            chain.problems.append(f"chain loops back to {instance}")
            return chain
        visited.add((instance, pin))
        if kind == "flop":
            chain.flops.append(instance)
            chain.length += 1
            chain.inversions += 1
            net = graph.pins[instance].get("QN")
        else:
            inner = partition_chains[pin.replace("scan_in", "scan_out")]
            chain.partitions.append((instance, pin))
            chain.length += inner.length
            chain.inversions += inner.inversions
            net = graph.pins[instance].get(pin.replace("scan_in", "scan_out"))
        if net is None:
            chain.problems.append(f"chain breaks after {chain.length} flops at {instance}")
            return chain


def dead_end(graph, element):
    kind, instance, pin, _ = element
    if kind == "port":
        return False
    if kind == "flop":
        net = graph.pins[instance].get("QN")
    else:
        net = graph.pins[instance].get(pin.replace("scan_in", "scan_out"))
    return net is None or not graph.next_elements(net)


def chains_of(graph, partition_chains=None):
    ports = graph.module.bits("scan_in")
    chains = {}
    for port in ports:
        chains[port.replace("scan_in", "scan_out")] = walk(graph, port, partition_chains or {})
    return chains


# SIMULATION COPY
# Vt flavours share one function, and the kit ships RVT models only, so every
# cell is simulated as its RVT twin. Each flop output is delayed by 10 ps,
# because the zero-delay clock buffers and gates of the netlist would
# otherwise race the data of the next flop on the chain.
FLOP_OUTPUT = re.compile(r"\.QN\((\\\S+ |[^)\s]+)\)")
FLOP_DELAY = "0.01"


def write_simulation_copy(source, target):
    lines = ["`timescale 1ns/1ps"]
    delayed = []
    body = None
    skip = False
    in_flop = False
    for line in Path(source).read_text().splitlines():
        stripped = line.strip()
        if skip or PHYSICAL_ONLY.match(stripped):
            skip = not stripped.endswith(";")
            continue
        if body is None and not stripped.startswith("module") and re.match(r"^(assign\s|[A-Za-z_]\w*\s+\S+\s*\()", stripped):
            body = len(lines)
        if SCAN_FLOP.match(stripped):
            in_flop = True
        if in_flop:
            match = FLOP_OUTPUT.search(line)
            if match:
                internal = f"scan_shift_qn_{len(delayed)}"
                delayed.append((internal, match.group(1)))
                line = line[:match.start()] + f".QN({internal})" + line[match.end():]
            in_flop = not stripped.endswith(";")
        if stripped == "endmodule":
            lines.extend(f" assign #{FLOP_DELAY} {net} = {internal};" for internal, net in delayed)
            lines[body:body] = [f" wire {internal};" for internal, _ in delayed]
            delayed = []
            body = None
        lines.append(CELL_NAME.sub(r"\1_ASAP7_75t_R\3", line))
    Path(target).write_text("\n".join(lines) + "\n")


# BENCH FILES
def write_bench_files(module, chains, directory):
    order = sorted(chains, key=lambda port: int(port.split("[")[1].rstrip("]")))
    cycles = max(chains[port].length for port in order) + PATTERN_BITS
    lines = [f"localparam int CHAINS = {len(order)};", f"localparam int CYCLES = {cycles};", ""]
    lines.append("function automatic int chain_length(int chain);")
    lines.append("  case (chain)")
    for index, port in enumerate(order):
        lines.append(f"    {index}: return {chains[port].length};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit chain_inverts(int chain);")
    lines.append("  case (chain)")
    for index, port in enumerate(order):
        lines.append(f"    {index}: return 1'b{chains[port].inversions % 2};")
    lines.append("    default: return 1'b0;")
    lines.append("  endcase")
    lines.append("endfunction")
    (directory / "chains.svh").write_text("\n".join(lines) + "\n")

    held = {"rst_n": "1'b1", "hresetn": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1",
            "clk": "clk", "hclk": "hclk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in module.ports:
        if port in held:
            connections.append(f"  .{port}({held[port]})")
        elif module.direction.get(port) == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    text = f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n"
    (directory / "dut.svh").write_text(text)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="netlist of siu_lane")
    parser.add_argument("--top", help="netlist of siu_top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)

    lane_module = read_netlist(arguments.lane)[PARTITION]
    lane_graph = Graph(lane_module)
    lane_chains = chains_of(lane_graph)
    module, graph, chains = lane_module, lane_graph, lane_chains
    if arguments.top:
        module = read_netlist(arguments.top)["siu_top"]
        graph = Graph(module, lane_module)
        chains = chains_of(graph, lane_chains)

    problems = []
    for port, chain in chains.items():
        if chain.end != port:
            problems.append(f"{chain.scan_in} reaches {chain.end or 'no port'}, not {port}")
        problems.extend(f"{chain.scan_in}: {problem}" for problem in chain.problems)
    if arguments.top:
        for port, chain in lane_chains.items():
            problems.extend(f"{PARTITION} {chain.scan_in}: {problem}" for problem in chain.problems)

    partitions = [name for name, (master, _) in module.instances.items() if master == PARTITION]
    total = len(graph.flops) + len(partitions) * len(lane_graph.flops)
    counted = sum(chain.length for chain in chains.values())
    on_chains = {}
    for port, chain in chains.items():
        for flop in chain.flops:
            on_chains.setdefault(flop, []).append(port)
    missing = [flop for flop in graph.flops if flop not in on_chains]
    for flop, ports in on_chains.items():
        if len(ports) > 1:
            problems.append(f"{flop} sits on {len(ports)} chains")
    for flop in missing[:5]:
        problems.append(f"{flop} is on no chain")
    if arguments.top:
        entered = sorted(entry for chain in chains.values() for entry in chain.partitions)
        wanted = sorted((name, bit) for name in partitions for bit in lane_module.bits("scan_in"))
        if entered != wanted:
            problems.append("the chains do not pass every partition chain exactly once")
    if counted != total:
        problems.append(f"chain lengths add up to {counted}, the level has {total} scan flops")

    table = directory / "chains.txt"
    order = sorted(chains, key=lambda port: int(port.split("[")[1].rstrip("]")))
    with table.open("w") as report:
        report.write(f"{'chain':<8}{'length':>8}  polarity  through\n")
        for index, port in enumerate(order):
            chain = chains[port]
            polarity = "inverted" if chain.inversions % 2 else "true"
            through = " ".join(f"{name}/{pin}" for name, pin in chain.partitions) or "-"
            report.write(f"{index:<8}{chain.length:>8}  {polarity:<8}  {through}\n")
        report.write(f"scan flops {total}, on chains {counted}\n")
    print(table.read_text(), end="")

    write_simulation_copy(arguments.lane, directory / "siu_lane_sim.v")
    if arguments.top:
        write_simulation_copy(arguments.top, directory / "siu_top_sim.v")
    write_bench_files(module, chains, directory)

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"chain structure: FAIL, {len(problems)} problems")
        return 1
    print("chain structure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
