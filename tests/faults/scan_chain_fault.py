#!/usr/bin/env python3
# Deliberate test faults for the scan shift check, made on a scratch copy of a
# written partition netlist:
#   swap    the scan inputs of a flop halfway down chain 0 and of one a quarter
#           down chain 1 change places, so each chain ends on the other's port
#   bypass  the flop after the middle of chain 0 takes its scan input from the
#           middle flop's scan input, which leaves the middle flop off the chain
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "scan_shift"))
import chains  # noqa: E402


def statement_span(text, instance):
    match = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"instance {instance} not found")
    return match.start(), text.index(";", match.end())


def scan_input(text, instance):
    start, end = statement_span(text, instance)
    match = re.compile(r"\.SI\((\\\S+ |[^)\s]+)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{instance} has no scan input")
    return match


def replace_scan_input(text, instance, net):
    match = scan_input(text, instance)
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap", "bypass"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    module = chains.read_netlist(arguments.netlist)[chains.PARTITION]
    found = chains.chains_of(chains.Graph(module))
    first = found["scan_out[0]"].flops
    second = found["scan_out[1]"].flops
    text = Path(arguments.netlist).read_text()

    if arguments.kind == "swap":
        west = first[len(first) // 2]
        east = second[len(second) // 4]
        west_net = scan_input(text, west).group(1)
        east_net = scan_input(text, east).group(1)
        text = replace_scan_input(text, west, east_net)
        text = replace_scan_input(text, east, west_net)
        print(f"swapped the scan inputs of {west} (chain 0) and {east} (chain 1)")
    else:
        skipped = first[len(first) // 2]
        following = first[len(first) // 2 + 1]
        text = replace_scan_input(text, following, scan_input(text, skipped).group(1))
        print(f"bypassed {skipped} on chain 0")

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
