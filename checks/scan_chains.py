#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)

Driver = collections.namedtuple("Driver", "cell name pin pins inputs")


def net_name(text):
    return text.strip().lstrip("\\")


def is_scan_flop(cell):
    return re.search(r"__se?df", cell) is not None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    drivers = {}
    spans = {}
    flop_count = 0
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        if cell == "module":
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and net]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = Driver(cell, name, pin, pins, inputs)
        if is_scan_flop(cell):
            flop_count += 1
            spans[name] = match.span()

    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return text, drivers, aliases, spans, flop_count


def through_buffers(net, drivers, aliases):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if net in aliases:
            net = aliases[net]
        elif driver and not is_scan_flop(driver.cell) and len(driver.inputs) == 1:
            net = driver.inputs[0]
        else:
            break
    return net


def on_chain(net, drivers):
    return net.startswith("scan_in[") or (net in drivers and is_scan_flop(drivers[net].cell))


# A gate on a scan output (an AND with test_mode, say) is passed through the
# one input that comes from a scan flip-flop or a scan input.
def shift_source(net, drivers, aliases):
    net = through_buffers(net, drivers, aliases)
    if on_chain(net, drivers) or net not in drivers:
        return net
    candidates = [through_buffers(pin_net, drivers, aliases) for pin_net in drivers[net].inputs]
    candidates = [candidate for candidate in candidates if on_chain(candidate, drivers)]
    return candidates[0] if len(candidates) == 1 else net


# back from scan_out[chain]: the flip-flops in shift order and the scan input reached
def walk(chain, drivers, aliases):
    net = f"scan_out[{chain}]"
    members = []
    seen = set()
    while True:
        net = shift_source(net, drivers, aliases)
        source = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if source:
            return members[::-1], int(source.group(1))
        driver = drivers.get(net)
        if net in seen or not driver or not is_scan_flop(driver.cell) or driver.pin != "Q":
            return members[::-1], None
        seen.add(net)
        members.append(driver.name)
        net = driver.pins.get("SCD", "")


def write_package(path, lengths, flop_count):
    lines = [
        "package scan_chain_pkg;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int SCAN_FLOPS = {flop_count};",
        f"  localparam int LONGEST_CHAIN = {max(lengths)};",
        "",
        "  function automatic int chain_length(int chain);",
        "    case (chain)",
    ]
    lines += [f"      {chain}: return {length};" for chain, length in enumerate(lengths)]
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "endpackage",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# the middle flip-flops of two chains exchange their shift data nets
def write_swapped(path, text, drivers, aliases, spans, chains):
    names = []
    for chain in chains:
        members, _ = walk(chain, drivers, aliases)
        names.append(members[len(members) // 2])
    blocks = [(spans[name], text[slice(*spans[name])]) for name in names]
    tokens = [re.search(r"\.SCD\(([^()]*)\)", block) for _, block in blocks]

    # later block first, so that the earlier offsets still hold
    edits = sorted(zip(blocks, tokens, reversed(tokens)), key=lambda edit: -edit[0][0][0])
    for ((begin, end), block), own, other in edits:
        block = block[:own.start(1)] + other.group(1) + block[own.end(1):]
        text = text[:begin] + block + text[end:]
    for name, own, other in zip(names, tokens, reversed(tokens)):
        print(f"swapped: {name} takes {net_name(other.group(1))} in place of {net_name(own.group(1))}")

    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--package", help="write the lengths as a SystemVerilog package")
    parser.add_argument("--swap", nargs=3, metavar=("CHAIN", "CHAIN", "OUT"),
                        help="write a copy in which two chains cross at their middle flip-flops")
    args = parser.parse_args()

    text, drivers, aliases, spans, flop_count = read_netlist(args.netlist)

    if args.swap:
        chains = (int(args.swap[0]), int(args.swap[1]))
        write_swapped(args.swap[2], text, drivers, aliases, spans, chains)
        return 0

    lengths = []
    for chain in range(CHAINS):
        members, source = walk(chain, drivers, aliases)
        lengths.append(len(members))
        start = f"scan_in[{source}]" if source is not None else "no scan input"
        print(f"chain {chain}: {len(members):5d} flops from {start}")
    print(f"scan flops: {flop_count}, on chains: {sum(lengths)}")
    if args.package:
        write_package(args.package, lengths, flop_count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
