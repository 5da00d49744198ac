#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain cut or two chains crossed."""
import argparse
import re
import sys


def chain_registers(report_path):
    chains = {}
    current = None
    with open(report_path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = chains.setdefault(words[1], [])
            elif current is not None and words[-1] != "lockup":
                current.append(words[0].replace("\\", ""))
    return chains


def middle_register(chains, port):
    if port not in chains or not chains[port]:
        sys.exit(f"no chain starts at {port}")
    registers = chains[port]
    return registers[len(registers) // 2]


def scan_data_span(text, instance):
    # The instance name is escaped in the netlist, so it ends at a space
    head = re.search(r"\s\\?" + re.escape(instance) + r" \s*\(", text)
    if head is None:
        sys.exit(f"instance {instance} not found in the netlist")
    end = text.index(");", head.end())
    pin = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)").search(text, head.end(), end)
    if pin is None:
        sys.exit(f"instance {instance} has no SCD pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--cut", metavar="PORT", help="tie the middle register's scan input low")
    parser.add_argument("--swap", nargs=2, metavar="PORT", help="swap the middle registers' scan inputs")
    args = parser.parse_args()

    chains = chain_registers(args.report)
    with open(args.netlist) as source:
        text = source.read()

    if args.cut:
        instance = middle_register(chains, args.cut)
        start, end = scan_data_span(text, instance)
        print(f"cut {args.cut} at {instance}: SCD {text[start:end]} -> 1'b0")
        text = text[:start] + "1'b0" + text[end:]
    elif args.swap:
        first = middle_register(chains, args.swap[0])
        second = middle_register(chains, args.swap[1])
        spans = sorted([scan_data_span(text, first), scan_data_span(text, second)])
        nets = [text[start:end] for start, end in spans]
        print(f"swap SCD of {first} and {second}: {nets[0]} <-> {nets[1]}")
        # Replace the later span first so the earlier offsets hold
        (start_a, end_a), (start_b, end_b) = spans
        text = text[:start_b] + nets[0] + text[end_b:]
        text = text[:start_a] + nets[1] + text[end_a:]
    else:
        sys.exit("give --cut or --swap")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
