#!/usr/bin/env python3
# =============================================================================
# spare_idle.py : spare flip-flop clocks on the idle workload
# =============================================================================
import argparse
import re
import sys


def spare_clocks(netlist):
    text = open(netlist).read()
    clocks = {}
    for name, pins in re.findall(r"SDFH\w+\s+\\?(spare_\S+)\s*\((.*?)\);", text, re.S):
        found = re.search(r"\.CLK\(\s*\\?([^\s)]+)\s*\)", pins)
        if not found:
            sys.exit(f"spare_idle: FAIL, {name} has no clock net in {netlist}")
        clocks[name] = found.group(1)
    return clocks


def toggles(saif, scopes, wanted):
    stack = []
    found = {}
    duration = None
    pattern = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$")
    with open(saif) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(line.split()[1])
            elif line == "(NET":
                stack.append("(NET")
            elif line == ")":
                if stack:
                    stack.pop()
            else:
                match = pattern.match(line)
                if match and stack and stack[-1] == "(NET":
                    scope = "/".join(stack[:-1])
                    if scope in scopes and match.group(1) in wanted:
                        found[(scope, match.group(1))] = int(match.group(2))
    return duration, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", action="append", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--closed", type=float, default=0.99)
    parser.add_argument("--workload", help="full-load activity, whose clocking is printed")
    args = parser.parse_args()

    clocks = spare_clocks(args.netlist)
    if not clocks:
        sys.exit(f"spare_idle {args.level}: FAIL, no spare flip-flops in {args.netlist}")
    duration, found = toggles(args.saif, set(args.scope), set(clocks.values()))
    if not duration:
        sys.exit(f"spare_idle {args.level}: FAIL, no duration in {args.saif}")
    cycles = duration / (1000 * args.period_ns)

    faults = []
    worst = 0.0
    for scope in args.scope:
        for name, net in sorted(clocks.items()):
            if (scope, net) not in found:
                faults.append(f"{scope}/{name}: clock net {net} has no activity in the idle run")
                continue
            share = found[(scope, net)] / 2 / cycles
            worst = max(worst, share)
            print(f"spare_idle {args.level}: {scope}/{name} {net} {found[(scope, net)]} toggles, open on {100 * share:.2f}% of cycles")
            if share > 1 - args.closed:
                faults.append(f"{scope}/{name} is clocked on {100 * share:.2f}% of idle cycles")
    if args.workload:
        load_duration, load_found = toggles(args.workload, set(args.scope), set(clocks.values()))
        load_cycles = load_duration / (1000 * args.period_ns)
        shares = []
        for scope in args.scope:
            for name, net in sorted(clocks.items()):
                if (scope, net) not in load_found:
                    faults.append(f"{scope}/{name}: clock net {net} has no activity in the full-load run")
                    continue
                shares.append((load_found[(scope, net)] / 2 / load_cycles, f"{scope}/{name}"))
        if shares:
            shares.sort()
            print(f"spare_idle {args.level}: at full load the spare flip-flops are clocked on "
                  f"{100 * sum(share for share, _ in shares) / len(shares):.2f}% of cycles on average, "
                  f"at most {100 * shares[-1][0]:.2f}% ({shares[-1][1]}), "
                  f"{sum(1 for share, _ in shares if share > 0.05)} of {len(shares)} over 5%")
    for fault in faults:
        print(f"spare_idle {args.level}: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"spare_idle {args.level}: pass ({len(clocks)} spare flip-flops in {len(args.scope)} scopes, "
          f"clocked on at most {100 * worst:.2f}% of {cycles:.0f} idle cycles)")


if __name__ == "__main__":
    main()
