#!/usr/bin/env python3
# Scan chain tracer and flush bench writer

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

# cell kinds by master name; the scan flip-flops have only an inverted output
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    found = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0
        self.modules = {}

    def peek(self):
        if self.index >= len(self.items):
            return (None, None)
        return self.items[self.index]

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError("the netlist ends early")
        kind, text = self.items[self.index]
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r}")
        self.index += 1
        return text

    def parse(self):
        while self.peek()[1] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                self.modules[module.name] = module
            else:
                self.take()
        return self.modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bits:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        instance = Instance(self.take(), None)
        if self.peek()[1] == "#":
            depth = 0
            while True:
                word = self.take()
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
        instance.name = self.take()
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # the bits of an expression, most significant first
    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return [word]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
        return [word]


def pin_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]


class Netlist:
    """Connectivity of one module: the loads on each net, after assigns."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.loads.setdefault(self.find(bit), []).append((instance, name))
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in pin_bits(module, port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if pin in instance.pins and len(instance.pins[pin]) == 1:
            return self.find(instance.pins[pin][0])
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            position = len(bits) - 1 - int(match.group(2))
            if 0 <= position < len(bits):
                return self.find(bits[position])
        raise NetlistError(f"{instance.name} has no connection on {pin}")


class Chain:
    def __init__(self):
        self.flops = []
        self.latches = []
        self.inversions = 0
        self.end = None
        self.error = None
        self.module = None


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.netlists = {}
        self.blocks = {}
        self.scan_in = scan_in
        self.scan_out = scan_out

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name])
        return self.netlists[name]

    # the next scan elements after a net, through buffers and inverters
    def successors(self, netlist, net):
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inverted = pending.pop()
            for port in netlist.outputs.get(current, []):
                if port.startswith(self.scan_out + "["):
                    found.append(("port", port, inverted))
            for instance, pin in netlist.loads.get(current, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif master in self.modules and re.match(re.escape(self.scan_in) + r"\[\d+\]$", pin):
                    found.append(("block", (instance, pin), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    following = netlist.pin_net(instance, "Y")
                    if following not in seen:
                        seen.add(following)
                        pending.append((following, inverted ^ bool(INVERTER.match(master))))
        return found

    def trace(self, module_name, port, prefix=""):
        netlist = self.netlist(module_name)
        chain = Chain()
        chain.module = module_name
        net = netlist.find(port)
        visited = set()
        while True:
            found = self.successors(netlist, net)
            if not found:
                chain.error = f"stops at net {prefix}{net} after {len(chain.flops)} flip-flops"
                return chain
            if len(found) > 1:
                names = ", ".join(describe(item, prefix) for item in found[:4])
                chain.error = f"forks at net {prefix}{net} into {names}"
                return chain
            kind, item, inverted = found[0]
            chain.inversions += inverted
            if kind == "port":
                chain.end = item
                return chain
            if kind == "block":
                instance, pin = item
                inner = self.block_chain(instance.master, pin)
                if inner.error:
                    chain.error = f"in {prefix}{instance.name}: {inner.error}"
                    return chain
                chain.flops.extend(f"{prefix}{instance.name}/{name}" for name in inner.flops)
                chain.latches.extend(f"{prefix}{instance.name}/{name}" for name in inner.latches)
                chain.inversions += inner.inversions
                following = netlist.pin_net(instance, inner.end)
                key = (instance.name, inner.end)
            else:
                if kind == "flop":
                    chain.flops.append(prefix + item.name)
                    chain.inversions += 1
                    following = netlist.pin_net(item, "QN")
                else:
                    chain.latches.append(prefix + item.name)
                    following = netlist.pin_net(item, "Q")
                key = item.name
            if key in visited:
                chain.error = f"loops back at {prefix}{describe(found[0], '')}"
                return chain
            visited.add(key)
            net = following

    def block_chain(self, master, pin):
        key = (master, pin)
        if key not in self.blocks:
            self.blocks[key] = self.trace(master, pin)
        return self.blocks[key]


def describe(item, prefix):
    kind, value, _ = item
    if kind == "port":
        return f"port {value}"
    if kind == "block":
        return f"{prefix}{value[0].name}/{value[1]}"
    return f"{kind} {prefix}{value.name}"


# the flip-flops on the chains of each module; a block's chains are counted once
def scan_flops_by_module(tracer, traced):
    counts = {}
    for chain in traced.values():
        if not chain.error:
            own = sum(1 for name in chain.flops if "/" not in name)
            counts[chain.module] = counts.get(chain.module, 0) + own
    for (master, _), inner in tracer.blocks.items():
        if not inner.error:
            counts[master] = counts.get(master, 0) + len(inner.flops)
    return counts


# rows of a stitch report: its header names the columns
def read_report(path):
    rows = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["chain", "length"]:
            raise NetlistError(f"{path} does not start with 'chain length'")
        for line in report:
            words = line.split()
            if words:
                rows[int(words[0])] = dict(zip(header, words))
    return rows


def compare(label, chain, row, block_flops=None):
    problems = []
    flops = chain.flops if block_flops is None else block_flops
    if int(row["length"]) != len(flops):
        problems.append(f"{label}: traced {len(flops)} flip-flops, the stitch report has {row['length']}")
    if "lockups" in row and block_flops is None and int(row["lockups"]) != len(chain.latches):
        problems.append(f"{label}: traced {len(chain.latches)} lockup latches, the stitch report has {row['lockups']}")
    for column, traced in (("first", flops[:1]), ("last", flops[-1:])):
        # the report writes brackets escaped
        if column in row and traced and traced[0].split("/")[-1] != row[column].replace("\\", ""):
            problems.append(f"{label}: {column} flip-flop {traced[0]}, the stitch report has {row[column]}")
    return problems


# The platform's models with one copy of each table, in every threshold that the
# netlist uses. The platform ships the RVT models; the other thresholds only differ
# in timing. Taps, fillers and decaps have no function and get empty modules.
def write_models(platform_models, masters, path):
    sources = {}
    tables = {}
    for file_name in sorted(os.listdir(platform_models)):
        if not re.match(r"asap7sc7p5t_.*\.v$", file_name):
            continue
        with open(os.path.join(platform_models, file_name)) as model:
            text = model.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            tables.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            sources.setdefault(match.group(1), match.group(0))
    missing = []
    parts = ["`timescale 1ns/10ps"] + [tables[name] for name in sorted(tables)]
    for master in sorted(masters):
        base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if PHYSICAL.match(master) and base not in sources:
            parts.append(f"module {master};\nendmodule")
            continue
        if base not in sources:
            missing.append(master)
            continue
        parts.append(re.sub(r"^module\s+\w+", f"module {master}", sources[base]))
    with open(path, "w") as out:
        out.write("\n\n".join(parts) + "\n")
    return missing


def write_bench(path, dut, chains, lengths, lockups, inverted, clocks, resets, cycles):
    width = len(chains)
    lines = [
        f"// Scan flush bench of {dut.name}",
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[i]) for i in chains) + "};",
        "  localparam int LOCKUPS [CHAINS] = '{" + ", ".join(str(lockups[i]) for i in chains) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(inverted[i])) for i in chains) + "};",
        "",
        "  logic clock = 1'b0;",
        "  logic other_clock = 1'b0;",
        "  int skew_ps = 0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] sent [CYCLES];",
        "  logic [31:0] lfsr [CHAINS];",
        "  int checked [CHAINS];",
        "  int missed [CHAINS];",
        "  int unknown [CHAINS];",
        "  int first_miss [CHAINS];",
        "  int failures;",
        "",
        "  // every clock at 100 MHz, the others +skew_ps after the first",
        "  initial void'($value$plusargs(\"skew_ps=%d\", skew_ps));",
        "  always #5ns clock = ~clock;",
        "  always @(clock) other_clock <= #(skew_ps * 1ps) clock;",
        "",
    ]
    connections = []
    for port in dut.ports:
        direction = dut.directions.get(port)
        if port == clocks[0]:
            connections.append(f".{port}(clock)")
        elif port in clocks:
            connections.append(f".{port}(other_clock)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in ("scan_en", "test_mode") or port in resets:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {dut.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += [
        "",
        "  // A chain's output, sampled at the falling edge, is the bit sent LENGTH",
        "  // cycles before, inverted where the chain inverts. Bits before the chain is",
        "  // full are unknown and not checked.",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);",
        "      checked[chain] = 0;",
        "      missed[chain] = 0;",
        "      unknown[chain] = 0;",
        "      first_miss[chain] = -1;",
        "    end",
        f"    $display(\"scan flush: {dut.name}, %0d chains, %0d cycles, other clocks %0d ps late\", CHAINS, CYCLES, skew_ps);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "",
        "      // compare each full chain's output",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          checked[chain]++;",
        "          if ($isunknown(scan_out[chain])) begin",
        "            unknown[chain]++;",
        "            if (first_miss[chain] < 0) first_miss[chain] = cycle;",
        "          end else if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin",
        "            missed[chain]++;",
        "            if (first_miss[chain] < 0) first_miss[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "",
        "      // send the next bit of each chain's sequence",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
        "        scan_in[chain] = lfsr[chain][0];",
        "      end",
        "      sent[cycle] = scan_in;",
        "      if (cycle % 1000 == 999) begin",
        "        failures = 0;",
        "        for (int chain = 0; chain < CHAINS; chain++) failures += missed[chain] + unknown[chain];",
        "        $display(\"scan flush: cycle %0d of %0d, %0d misses so far\", cycle + 1, CYCLES, failures);",
        "      end",
        "    end",
        "",
        "    // summary per chain",
        "    failures = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (missed[chain] || unknown[chain] || checked[chain] <= 2 * LENGTH[chain]) begin",
        "        failures++;",
        "        $display(\"SCAN CHAIN %0d FAIL length %0d, %0d lockups, %s, %0d bits checked, %0d wrong, %0d unknown, first at cycle %0d\",",
        "          chain, LENGTH[chain], LOCKUPS[chain], INVERTED[chain] ? \"inverting\" : \"non-inverting\", checked[chain], missed[chain],",
        "          unknown[chain], first_miss[chain]);",
        "      end else begin",
        "        $display(\"SCAN CHAIN %0d PASS length %0d, %0d lockups, %s, %0d bits checked\",",
        "          chain, LENGTH[chain], LOCKUPS[chain], INVERTED[chain] ? \"inverting\" : \"non-inverting\", checked[chain]);",
        "      end",
        "    end",
        "    if (failures) begin",
        "      $display(\"SCAN FLUSH FAIL: %0d of %0d chains\", failures, CHAINS);",
        "      $fatal(1, \"scan flush failed\");",
        "    end",
        "    $display(\"SCAN FLUSH PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a bench that flushes them.")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's first, then its blocks'")
    parser.add_argument("--design", required=True, help="design description with the clocks and resets")
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE: a stitch report")
    parser.add_argument("--models", required=True, help="the platform's folder of cell models")
    parser.add_argument("--extra-model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    for path in args.netlist + [args.design, args.models] + args.extra_model:
        if not os.path.exists(path):
            raise NetlistError(f"missing input {path}")

    # read the netlists
    modules = {}
    for path in args.netlist:
        print(f"scan flush: reading {path}", flush=True)
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).parse())
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in the netlists")
    top = modules[args.top]
    with open(args.design) as design_file:
        design = json.load(design_file)
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
    if any(reset.get("active", "low") != "low" for reset in [design["reset"]] + design.get("more_resets", [])):
        raise NetlistError("the bench holds resets high, and a reset of this design is active high")
    for port in ["scan_in", "scan_out", "scan_en", "test_mode"] + clocks:
        if port not in top.ports:
            raise NetlistError(f"{args.top} has no port {port}")

    # trace each chain
    tracer = Tracer(modules, "scan_in", "scan_out")
    msb, lsb = top.ranges.get("scan_in", (0, 0))
    if (msb, lsb) != top.ranges.get("scan_out", (0, 0)) or lsb != 0:
        raise NetlistError("scan_in and scan_out differ in width")
    chains = list(range(msb + 1))
    traced = {}
    problems = []
    for index in chains:
        chain = tracer.trace(args.top, f"scan_in[{index}]")
        traced[index] = chain
        if chain.error:
            problems.append(f"chain {index} {chain.error}")
            print(f"scan flush: chain {index} {chain.error}", flush=True)
            continue
        if chain.end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chain.end}, not at scan_out[{index}]")
        polarity = "inverting" if chain.inversions % 2 else "non-inverting"
        first = chain.flops[0] if chain.flops else "none"
        last = chain.flops[-1] if chain.flops else "none"
        print(f"scan flush: chain {index} traced: {len(chain.flops)} flip-flops, {len(chain.latches)} lockup latches, "
              f"{chain.inversions} inversions ({polarity}), {first} to {last}", flush=True)

    # compare with the stitch reports
    reports = {}
    for entry in args.report:
        module_name, _, path = entry.partition("=")
        if os.path.exists(path):
            reports[module_name] = read_report(path)
            print(f"scan flush: comparing with the stitch report {path}", flush=True)
        else:
            print(f"scan flush: no stitch report {path}; the lengths come from the netlist alone", flush=True)
    own = reports.get(args.top, {})
    for index, row in own.items():
        if index not in traced:
            problems.append(f"the stitch report has chain {index}, which {args.top} lacks")
        elif not traced[index].error:
            problems += compare(f"chain {index}", traced[index], row)
    for (master, pin), inner in tracer.blocks.items():
        if inner.error or master not in reports:
            continue
        block_index = int(re.search(r"\[(\d+)\]", pin).group(1))
        row = reports[master].get(block_index)
        if row is None:
            problems.append(f"{master} chain {block_index} is not in its stitch report")
        else:
            problems += compare(f"{master} chain {block_index}", inner, row, inner.flops)

    # scan flip-flops on no chain, counted by module once every chain traces
    counts = {} if problems else scan_flops_by_module(tracer, traced)
    for module_name, chained in counts.items():
        total = sum(1 for instance in modules[module_name].instances if SCAN_FLOP.match(instance.master))
        print(f"scan flush: {module_name} has {total} scan flip-flops, {chained} on the chains", flush=True)
        if chained != total:
            problems.append(f"{total - chained} scan flip-flops of {module_name} are on no chain")

    # the traced chains, in the stitch report's form
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "traced_chains.rpt"), "w") as out:
        out.write("chain length lockups inversions first last\n")
        for index in chains:
            chain = traced[index]
            if not chain.error and chain.flops:
                out.write(f"{index} {len(chain.flops)} {len(chain.latches)} {chain.inversions} "
                          f"{chain.flops[0]} {chain.flops[-1]}\n")

    # models, bench and file list
    masters = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules:
                masters.add(instance.master)
    extra = {os.path.splitext(os.path.basename(path))[0]: path for path in args.extra_model}
    missing = write_models(args.models, masters - set(extra), os.path.join(args.out, "cells.v"))
    for master in missing:
        problems.append(f"no simulation model of {master}")
    if problems:
        for problem in problems:
            print(f"scan flush: FAIL {problem}", flush=True)
        return 1
    lengths = {index: len(traced[index].flops) for index in chains}
    lockups = {index: len(traced[index].latches) for index in chains}
    inverted = {index: traced[index].inversions % 2 == 1 for index in chains}
    cycles = 3 * max(lengths.values()) + 100
    write_bench(os.path.join(args.out, "scan_flush_tb.sv"), top, chains, lengths, lockups, inverted, clocks, resets, cycles)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in [os.path.join(args.out, "cells.v")] + args.extra_model + args.netlist:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.abspath(os.path.join(args.out, "scan_flush_tb.sv")) + "\n")
    print(f"scan flush: wrote the bench for {len(chains)} chains and {cycles} cycles in {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan flush: FAIL {error}", flush=True)
        sys.exit(1)
