#!/usr/bin/env python3
"""Scan chain tracing and shift set-up"""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*buf\s*)\((Q|QN),")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}

    def bits(self, name):
        high, low = self.widths.get(name, (0, 0))
        if (high, low) == (0, 0) and name not in self.widths:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(module, stream):
    """Read one connection expression and return its bits, most significant first"""
    token = stream.popleft()
    if token == ")":
        stream.appendleft(token)
        return []
    if token == "{":
        bits = []
        while True:
            bits += parse_expression(module, stream)
            token = stream.popleft()
            if token == "}":
                return bits
    if re.match(r"\d+'", token):
        return [f"constant:{token}"]
    name = net_name(token)
    if stream and stream[0] == "[":
        stream.popleft()
        high = stream.popleft()
        token = stream.popleft()
        if token == ":":
            low = stream.popleft()
            stream.popleft()
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        return [f"{name}[{high}]"]
    return module.bits(name)


def parse_netlist(path, modules):
    stream = deque(tokens(Path(path).read_text()))
    module = None
    new = []
    while stream:
        token = stream.popleft()
        if token == "module":
            module = Module(net_name(stream.popleft()))
            modules[module.name] = module
            new.append(module)
            while stream.popleft() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = (0, 0)
            statement = []
            while stream[0] != ";":
                statement.append(stream.popleft())
            stream.popleft()
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = net_name(name)
                if width != (0, 0):
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
        elif token == "assign":
            while stream.popleft() != ";":
                pass
        else:
            cell = token
            name = net_name(stream.popleft())
            if stream.popleft() != "(":
                raise SystemExit(f"{path}: cannot read instance {name} of {cell}")
            pins = {}
            while True:
                token = stream.popleft()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = stream.popleft()
                stream.popleft()
                pins[pin] = parse_expression(module, stream)
                stream.popleft()
            stream.popleft()
            module.instances[name] = (cell, pins)
    for module in new:
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    module.loads.setdefault(bit, []).append((name, label))
    return modules


def scan_endpoints(module, net, modules, seen=None):
    """Scan loads of a net through buffers and inverters: (kind, name, detail, inversions)"""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    port = re.match(r"scan_out\[(\d+)\]$", net)
    if port and module.ports.get("scan_out") == "output":
        found.append(("port", net, int(port.group(1)), 0))
    for instance, pin in module.loads.get(net, []):
        cell, pins = module.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", instance, None, 0))
        elif cell in modules and re.match(r"scan_in\[\d+\]$", pin):
            found.append(("block", instance, int(pin[8:-1]), 0))
        elif PASS_CELL.match(cell) and pin == "A":
            inverts = 1 if cell.startswith("INV") else 0
            for kind, name, detail, inversions in scan_endpoints(module, pins["Y"][0], modules, seen):
                found.append((kind, name, detail, inversions + inverts))
    return found


def trace(module, chain, modules, traced):
    """Follow chain from scan_in to scan_out: (scan cells, inversions, elements)"""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    elements = []
    while True:
        endpoints = scan_endpoints(module, net, modules)
        if len(endpoints) != 1:
            names = ", ".join(name for _, name, _, _ in endpoints) or "nothing"
            raise SystemExit(f"{module.name} chain {chain}: net {net} reaches {names}")
        kind, name, detail, inverted = endpoints[0]
        inversions += inverted
        if kind == "port":
            if detail != chain:
                raise SystemExit(f"{module.name} chain {chain} ends at {name}")
            return length, inversions, elements
        if kind == "flop":
            length += 1
            inversions += 1
            elements.append(name)
            net = module.instances[name][1]["QN"][0]
        else:
            cell = module.instances[name][0]
            inner_length, inner_inversions, _ = traced[cell][detail]
            length += inner_length
            inversions += inner_inversions
            elements.append(f"{name}/chain {detail}")
            net = module.instances[name][1]["scan_out"][::-1][detail]


def check_coverage(module, chains):
    """Every scan flop of a module must sit in exactly one chain"""
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    stitched = [name for _, _, elements in chains for name in elements if name in flops]
    if len(stitched) != len(set(stitched)) or set(stitched) != flops:
        missing = sorted(flops - set(stitched))
        raise SystemExit(f"{module.name}: {len(missing)} scan flops in no chain ({', '.join(missing[:5])}), "
                         f"{len(stitched) - len(set(stitched))} in two")
    print(f"{module.name}: all {len(flops)} scan flops in a chain", flush=True)


def write_cell_models(kit, netlists, output):
    """Copy the kit's cell models once for each threshold flavour that the netlists use"""
    used = set()
    for path in netlists:
        used.update(re.findall(r"\b([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)\b", Path(path).read_text()))
    flavours = sorted({flavour for _, flavour in used})
    primitives = {}
    models = {}
    for path in sorted(Path(kit).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for body in re.findall(r"^primitive .*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(re.match(r"primitive (\w+)", body).group(1), body)
        for body in re.findall(r"^module .*?^endmodule", text, flags=re.S | re.M):
            name = re.match(r"module (\w+)_ASAP7_75t_R\b", body).group(1)
            models[name] = body
    lines = ["`timescale 1ns/1ps", "`celldefine"]
    lines += primitives.values()
    written = set()
    for cell, flavour in sorted(used):
        if (cell, flavour) in written:
            continue
        written.add((cell, flavour))
        if cell == "TAPCELL" or cell.startswith(("FILLER", "DECAP")):
            lines.append(f"module {cell}_ASAP7_75t_{flavour} ();\nendmodule")
            continue
        if cell not in models:
            raise SystemExit(f"no model of {cell} in {kit}")
        body = models[cell].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        # Give flop outputs a small clock-to-output delay. A flop behind a clock
        # gate sees its edge a delta later and could otherwise take its neighbour's new value.
        if cell.startswith(("DFF", "SDF")):
            body = "\n".join(SEQUENTIAL_OUTPUT.sub(r"\1#0.02 (\2,", line) for line in body.splitlines())
        lines.append(body)
    lines.append("`endcelldefine")
    Path(output).write_text("\n\n".join(lines) + "\n")
    return flavours


def write_chain_package(path, results):
    lengths = ", ".join(str(length) for length, _, _ in results)
    inverts = ", ".join(str(inversions % 2) for _, inversions, _ in results)
    Path(path).write_text(
        "// Traced scan chains\n\n"
        "package scan_chains;\n\n"
        f"  localparam int CHAINS = {len(results)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n\n"
        "endpackage\n")


def cut_scan_input(source, target, instance):
    """Copy a netlist with the scan input of one flop left open"""
    text = Path(source).read_text()
    written = ("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
    start = text.find(written)
    if start < 0:
        raise SystemExit(f"cannot find {instance} in {source}")
    end = text.find(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has no scan input to cut")
    Path(target).write_text(text[:start] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the top under test")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST:CHAINS of a placed partition")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="memory models")
    parser.add_argument("--bench", nargs="+", required=True, help="checker and testbench sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, help="also write a copy with this chain cut")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    modules = {}
    blocks = {}
    for entry in arguments.block:
        name, rest = entry.split("=", 1)
        netlist, chains = rest.rsplit(":", 1)
        blocks[name] = (netlist, int(chains))
        print(f"reading {netlist}", flush=True)
        parse_netlist(netlist, modules)
    print(f"reading {arguments.netlist}", flush=True)
    parse_netlist(arguments.netlist, modules)

    # Trace the partitions' chains, then the top's
    traced = {}
    for name, (_, chains) in blocks.items():
        traced[name] = [trace(modules[name], chain, modules, traced) for chain in range(chains)]
        check_coverage(modules[name], traced[name])
        for chain, (length, inversions, _) in enumerate(traced[name]):
            print(f"{name} chain {chain}: {length} scan cells, {inversions} inversions", flush=True)
    top = modules[arguments.top]
    results = [trace(top, chain, modules, traced) for chain in range(arguments.chains)]
    for chain, (length, inversions, elements) in enumerate(results):
        print(f"{arguments.top} chain {chain}: {length} scan cells, {inversions} inversions, {len(elements)} elements", flush=True)
    check_coverage(top, results)
    write_chain_package(out / "scan_chains.sv", results)

    # Write the cell models and the file list
    netlists = [str(Path(netlist).resolve()) for netlist, _ in blocks.values()] + [str(Path(arguments.netlist).resolve())]
    flavours = write_cell_models(arguments.kit, netlists, out / "cells.v")
    print(f"cell models for flavours {' '.join(flavours)}", flush=True)
    sources = [str(out / "cells.v")] + [str(Path(path).resolve()) for path in arguments.macros]
    bench = [str(out / "scan_chains.sv")] + [str(Path(path).resolve()) for path in arguments.bench]
    (out / "files.f").write_text("\n".join(sources + netlists + bench) + "\n")

    # Cut one chain in a copy, at a flop of the top itself, halfway along
    if arguments.cut is not None:
        flops = [name for name in results[arguments.cut][2] if "/chain " not in name]
        if not flops:
            raise SystemExit(f"chain {arguments.cut} has no flop of {arguments.top}")
        victim = flops[len(flops) // 2]
        broken = out / "cut"
        broken.mkdir(exist_ok=True)
        cut_scan_input(arguments.netlist, broken / "placed.v", victim)
        (broken / "files.f").write_text("\n".join(sources + netlists[:-1] + [str(broken / "placed.v")] + bench) + "\n")
        print(f"cut the scan input of {victim} in chain {arguments.cut}: {broken / 'placed.v'}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
