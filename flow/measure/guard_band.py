#!/usr/bin/env python3
# ==============================================================================
# guard_band.py
# Endpoint setup slack of the flow against sign-off's
# ==============================================================================

import argparse
import sys


def flow_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"GUARD BAND FAIL: {path}:{number}: unparsed line")
            slacks[fields[0].replace("\\", "")] = float(fields[1])
    return slacks


# Sign-off's timing facts hold one line for each endpoint's worst setup path
# at the corner, in ns
def signoff_slacks(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                if len(fields) < 6:
                    sys.exit(f"GUARD BAND FAIL: {path}: unparsed slack line")
                pin = fields[5].replace("\\", "")
                slack = float(fields[4]) * 1000.0
                slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="endpoint slacks of the flow's read, ps")
    parser.add_argument("signoff", help="timing facts of sign-off's run at SS")
    parser.add_argument("--near", type=float, default=100.0,
                        help="endpoints whose sign-off slack is under this, ps")
    parser.add_argument("--least-matched", type=int, default=1000)
    arguments = parser.parse_args()

    flow = flow_slacks(arguments.flow)
    signoff = signoff_slacks(arguments.signoff)
    if not flow or not signoff:
        sys.exit("GUARD BAND FAIL: an input holds no endpoint")
    matched = [(pin, flow[pin], signoff[pin]) for pin in flow if pin in signoff]
    if len(matched) < arguments.least_matched:
        sys.exit(f"GUARD BAND FAIL: {len(matched)} endpoints matched, fewer than {arguments.least_matched}")

    near = [(pin, mine, theirs) for pin, mine, theirs in matched if theirs < arguments.near]
    if not near:
        sys.exit(f"GUARD BAND FAIL: no endpoint under {arguments.near} ps at sign-off")
    excess = sorted(mine - theirs for pin, mine, theirs in near)
    worst = max(near, key=lambda entry: entry[1] - entry[2])

    def quantile(share):
        return excess[min(len(excess) - 1, int(share * len(excess)))]

    print(f"endpoints: {len(flow)} in the flow, {len(signoff)} at sign-off, {len(matched)} matched, "
          f"{len(near)} under {arguments.near:.0f} ps at sign-off")
    print(f"flow slack minus sign-off slack, ps: median {quantile(0.5):+.1f}, 99% {quantile(0.99):+.1f}, "
          f"largest {excess[-1]:+.1f} ({worst[0]}: flow {worst[1]:.1f}, sign-off {worst[2]:.1f})")
    print(f"least slack: flow {min(flow.values()):.1f} ps, sign-off {min(signoff.values()):.1f} ps")
    print(f"GUARD BAND: {excess[-1]:.1f} ps")


if __name__ == "__main__":
    main()
