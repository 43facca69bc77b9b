#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace, fault insertion and flush verdict
# ============================================================================

import argparse
import json
import re
import sys

from netlist import NetlistError, read_cell_pins, read_netlists

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LATCH = re.compile(r"^sg13g2_dl[hl]")
PLAIN_FLOP = re.compile(r"^sg13g2_df")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design view: drivers of every net, pin widths of every instance
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlists, models):
        self.modules = read_netlists(netlists)
        self.cells = read_cell_pins(models)
        self.drivers = {}
        for module in self.modules.values():
            self.drivers[module.name] = self.find_drivers(module)

    def pin_bits(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].bits(pin)
        width = self.cells[instance.cell][pin][1]
        if width is None:
            return [pin]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]

    def direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions[pin]
        if instance.cell not in self.cells:
            raise TraceError(f"no model of cell {instance.cell} ({instance.name})")
        if pin not in self.cells[instance.cell]:
            raise TraceError(f"cell {instance.cell} has no pin {pin} ({instance.name})")
        return self.cells[instance.cell][pin][0]

    def find_drivers(self, module):
        drivers = {}

        def add(net, source):
            net = module.root(net)
            if net.startswith("const:"):
                return
            if net in drivers:
                raise TraceError(f"{module.name}: net {net} has two drivers")
            drivers[net] = source

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    add(bit, ("port", bit))
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if not nets or self.direction(instance, pin) != "output":
                    continue
                bits = self.pin_bits(instance, pin)
                if len(bits) != len(nets):
                    raise TraceError(f"{instance.name}: pin {pin} has {len(nets)} of {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    add(net, ("pin", instance, bit))
        return drivers

    def connection(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = self.pin_bits(instance, pin)
        return instance.pins[pin][bits.index(pin_bit)]

    # ------------------------------------------------------------------------
    # Chain trace, from a scan output back to the port that feeds it
    # ------------------------------------------------------------------------
    def trace(self, module, net, prefix=""):
        flops = []
        latches = []
        inversions = 0
        seen = set()
        drivers = self.drivers[module.name]
        while True:
            root = module.root(net)
            if root in seen:
                raise TraceError(f"{module.name}: loop at net {root}")
            seen.add(root)
            if root.startswith("const:"):
                raise TraceError(f"{module.name}: chain tied to {root}")
            if root not in drivers:
                raise TraceError(f"{module.name}: net {root} has no driver")
            source = drivers[root]
            if source[0] == "port":
                return flops, latches, inversions, source[1]

            _, instance, pin = source
            name = prefix + instance.name
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                inner_flops, inner_latches, inner_inversions, start = self.trace(inner, pin, name + "/")
                flops += inner_flops
                latches += inner_latches
                inversions += inner_inversions
                net = self.connection(instance, start)
            elif "SCD" in instance.pins:
                if pin not in ("Q", "Q_N"):
                    raise TraceError(f"{name}: chain leaves a scan flop on pin {pin}")
                flops.append(name)
                inversions += pin == "Q_N"
                net = instance.pins["SCD"][0]
            elif BUFFER.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = instance.pins["A"][0]
            elif LATCH.match(instance.cell) and pin == "Q":
                latches.append(name)
                net = instance.pins["D"][0]
            else:
                raise TraceError(f"{name}: chain passes through {instance.cell} pin {pin}")

    # ------------------------------------------------------------------------
    # Sequential cells of the flat design
    # ------------------------------------------------------------------------
    def sequential(self, module, prefix=""):
        scan = []
        other = []
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in self.modules:
                inner_scan, inner_other = self.sequential(self.modules[instance.cell], name + "/")
                scan += inner_scan
                other += inner_other
            elif "SCD" in instance.pins:
                scan.append(name)
            elif PLAIN_FLOP.match(instance.cell) or LATCH.match(instance.cell):
                other.append((name, instance.cell))
        return scan, other


def trace_level(design, top):
    module = design.modules[top]
    chains = []
    errors = []
    for index, output in enumerate(module.bits("test_so")[::-1]):
        chain = {"index": index, "output": output, "length": None, "latches": []}
        try:
            flops, latches, inversions, start = design.trace(module, output)
            chain.update(length=len(flops), latches=latches, start=start, flops=flops)
            if start != f"test_si[{index}]":
                errors.append(f"chain {index} starts at {start}")
            if inversions % 2:
                errors.append(f"chain {index} inverts")
        except TraceError as error:
            errors.append(f"chain {index}: {error}")
        chains.append(chain)

    scan, other = design.sequential(module)
    on_chains = [flop for chain in chains for flop in chain.get("flops", [])]
    lockup = {latch for chain in chains for latch in chain["latches"]}
    other = [entry for entry in other if entry[0] not in lockup]
    if len(set(on_chains)) != len(on_chains):
        errors.append(f"{len(on_chains) - len(set(on_chains))} flops sit on two chains")
    missing = set(scan) - set(on_chains)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    for name, cell in other[:5]:
        errors.append(f"sequential cell without scan: {name} ({cell})")
    if len(other) > 5:
        errors.append(f"... {len(other) - 5} more sequential cells without scan")
    for chain in chains:
        chain.pop("flops", None)
    return {"level": top, "chains": chains, "scan_flops": len(scan),
            "on_chains": len(on_chains), "errors": errors}


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------
# The flow names some nets after the instance that drives them (the scan
# input buffers), which Verilog forbids within one module.  Such nets are
# renamed in the copy that is simulated.
def prepare(source, target):
    with open(source) as handle:
        text = handle.read()
    modules = read_netlists([source])
    renamed = []
    for module in modules.values():
        instances = {instance.name for instance in module.instances}
        nets = {net for instance in module.instances for bits in instance.pins.values() for net in bits}
        for name in sorted(instances & nets):
            if name.startswith("\\") or "[" in name or name + "_net" in nets | instances:
                raise TraceError(f"{module.name}: net {name} shares an instance name")
            use = re.compile(r"(?<![\w$\\.])" + re.escape(name) + r"(?![\w$])(?!\s*\()")
            text = use.sub(name + "_net", text)
            renamed.append(name)
    with open(target, "w") as handle:
        handle.write(text)
    if renamed:
        print(f"{source}: nets renamed, since instances share their names: {' '.join(renamed)}")


# ----------------------------------------------------------------------------
# Fault insertion for the demonstration run
# ----------------------------------------------------------------------------
def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def rewire(text, flop, net):
    head = re.search(r"(?<=\s)" + re.escape(verilog_name(flop).rstrip()) + r"\s+\(", text)
    if not head:
        raise TraceError(f"instance {flop} not found in the netlist text")
    pin = re.compile(r"\.SCD\((\\\S+\s|[^)]*)\)").search(text, head.end())
    if not pin or text.find(";", head.end()) < pin.start():
        raise TraceError(f"SCD pin of {flop} not found")
    return text[:pin.start()] + f".SCD({verilog_name(net)})" + text[pin.end():]


def break_chain(design, top, mode, source, target):
    module = design.modules[top]
    chains = []
    for output in module.bits("test_so")[::-1]:
        flops, _, _, _ = design.trace(module, output)
        chains.append(flops)
    victim_chain = chains[-1]
    middle = len(victim_chain) // 2
    flop = victim_chain[middle]
    if mode == "skip":
        # bypass the flop behind the victim
        net = next(i for i in module.instances if i.name == victim_chain[middle + 1]).pins["SCD"][0]
    else:
        # take scan data from the middle of the first chain
        other = chains[0][len(chains[0]) // 2]
        net = next(i for i in module.instances if i.name == other).pins["Q"][0]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(rewire(text, flop, net))
    print(f"break {mode}: SCD of {flop} moved to net {net}")


# ----------------------------------------------------------------------------
# Verdict from the simulated shift
# ----------------------------------------------------------------------------
def measure(shifted_in, shifted_out):
    cycles = len(shifted_in)
    for delay in range(cycles // 2):
        if shifted_out[delay:] == shifted_in[:cycles - delay]:
            return delay
    return None


def verdict(traces, log_path):
    with open(log_path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    columns = []
    for level, trace in enumerate(traces):
        width = len(trace["chains"])
        columns.append([(row[2 * level], row[2 * level + 1]) for row in rows])
        if any(len(si) != width or len(so) != width for si, so in columns[-1]):
            raise TraceError(f"{log_path}: rows do not match {width} chains of {trace['level']}")

    failures = 0
    print(f"{'level':<15}{'chain':>6}{'simulated':>11}{'traced':>8}  result")
    for level, trace in enumerate(traces):
        width = len(trace["chains"])
        simulated_total = 0
        for chain in trace["chains"]:
            bit = width - 1 - chain["index"]
            shifted_in = "".join(si[bit] for si, _ in columns[level])
            shifted_out = "".join(so[bit] for _, so in columns[level])
            delay = measure(shifted_in, shifted_out)
            if delay is None:
                result = f"no reproduction within {len(shifted_in) // 2} cycles"
            elif chain["length"] is None:
                result = "trace failed"
            elif delay != chain["length"]:
                result = "length differs from trace"
            else:
                result = "pass"
            if result != "pass":
                failures += 1
            simulated_total += delay or 0
            simulated = "-" if delay is None else str(delay)
            traced = "-" if chain["length"] is None else str(chain["length"])
            print(f"{trace['level']:<15}{chain['index']:>6}{simulated:>11}{traced:>8}  {result}")

        total = trace["scan_flops"]
        result = "pass" if simulated_total == total and trace["on_chains"] == total else "fail"
        failures += result != "pass"
        print(f"{trace['level']:<15}{'sum':>6}{simulated_total:>11}{trace['on_chains']:>8}"
              f"  {result} ({total} scan flops in the flat design)")
        for error in trace["errors"]:
            failures += 1
            print(f"{trace['level']}: {error}")
    print(f"cycles shifted: {len(rows)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("netlists", nargs="+")

    fault = commands.add_parser("break")
    fault.add_argument("--top", required=True)
    fault.add_argument("--models", nargs="+", required=True)
    fault.add_argument("--mode", choices=("skip", "cross"), required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("netlist")

    copy = commands.add_parser("prepare")
    copy.add_argument("netlist")
    copy.add_argument("out")

    check = commands.add_parser("check")
    check.add_argument("--log", required=True)
    check.add_argument("traces", nargs="+")

    args = parser.parse_args()
    try:
        if args.command == "trace":
            result = trace_level(Design(args.netlists, args.models), args.top)
            with open(args.out, "w") as handle:
                json.dump(result, handle, indent=1)
            lengths = [chain["length"] for chain in result["chains"]]
            print(f"trace {args.top}: chains {lengths}, {result['on_chains']} of "
                  f"{result['scan_flops']} scan flops, {len(result['errors'])} errors")
            return 0
        if args.command == "break":
            design = Design([args.netlist], args.models)
            break_chain(design, args.top, args.mode, args.netlist, args.out)
            return 0
        if args.command == "prepare":
            prepare(args.netlist, args.out)
            return 0
        traces = []
        for path in args.traces:
            with open(path) as handle:
                traces.append(json.load(handle))
        return 1 if verdict(traces, args.log) else 0
    except (NetlistError, TraceError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_chains.py: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
