#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_sinks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["sink", "arrival", "chain_delay", "matched_delay", "branch"]:
        fail(f"{path} has no sink table header")
    sinks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, expected 6")
        try:
            arrival, chain_delay, matched_delay = (float(value) for value in fields[1:4])
        except ValueError:
            fail(f"{path} line {number}: arrival or delay is not a number")
        ancestors = fields[5].split(",")
        if not ancestors or not ancestors[0]:
            fail(f"{path} line {number}: no clock cell above {fields[0]}")
        # The matched chains were in before the walk, so they stay in its arrival.
        sinks.append({
            "name": fields[0],
            "arrival": arrival,
            "walk": arrival - (chain_delay - matched_delay),
            "branch": fields[4],
            "ancestors": ancestors,
        })
    if not sinks:
        fail(f"{path} holds no sink")
    return sinks


def replay(sinks, target, window, step, cell_delay):
    children = {}
    leaves = {}
    latest = {}
    for index, sink in enumerate(sinks):
        path = sink["ancestors"]
        for depth, cell in enumerate(path):
            latest[cell] = max(latest.get(cell, sink["walk"]), sink["walk"])
            if depth + 1 < len(path):
                children.setdefault(cell, set()).add(path[depth + 1])
        leaves.setdefault(path[-1], []).append(index)

    lift = [0.0] * len(sinks)
    chains = []

    def below(cell):
        stack = [cell]
        while stack:
            current = stack.pop()
            for index in leaves.get(current, []):
                yield index
            stack.extend(children.get(current, ()))

    roots = {sink["ancestors"][0] for sink in sinks}
    queue = sorted(roots)
    while queue:
        cell = queue.pop()
        for child in sorted(children.get(cell, ())):
            deficit = target - latest[child]
            if deficit > window:
                stages = int(deficit / step)
                if stages >= 1:
                    chains.append((child, stages))
                    for index in below(child):
                        lift[index] += stages * cell_delay
            else:
                queue.append(child)
        early = [index for index in leaves.get(cell, []) if sinks[index]["walk"] < target - window]
        if early:
            stages = int((target - max(sinks[index]["walk"] for index in early)) / step)
            if stages >= 1:
                chains.append((cell, stages))
                for index in early:
                    lift[index] += stages * cell_delay
    after = [sink["walk"] + lift[index] for index, sink in enumerate(sinks)]
    return chains, after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks")
    parser.add_argument("--percentile", type=float, default=99)
    parser.add_argument("--target", type=float)
    parser.add_argument("--window", type=float, default=45)
    parser.add_argument("--step", type=float, default=24)
    parser.add_argument("--cell-delay", type=float, required=True)
    arguments = parser.parse_args()

    sinks = read_sinks(arguments.sinks)
    ordered = sorted(sink["walk"] for sink in sinks)
    target = arguments.target
    if target is None:
        target = ordered[int(len(ordered) * arguments.percentile / 100.0)]
    chains, after = replay(sinks, target, arguments.window, arguments.step, arguments.cell_delay)
    cells = sum(stages for _, stages in chains)
    print(f"sinks {len(sinks)}  target {target:.1f}  window {arguments.window:g}  step {arguments.step:g}  "
          f"cell {arguments.cell_delay:g}  chains {len(chains)}  cells {cells}  "
          f"after {min(after):.1f}-{max(after):.1f}  mean {sum(after) / len(after):.1f}  "
          f"skew {max(after) - min(after):.1f}")


if __name__ == "__main__":
    main()
