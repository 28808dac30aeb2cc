#!/usr/bin/env python3
"""Launch register sets in a synthesised netlist"""

import argparse
import re
import sys

LAUNCHED_PORTS = ["regressor_data", "regressor_word", "regressor_slot", "desired_valid",
                  "solver_data", "solver_index", "solver_valid"]


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Expand a port connection into its bit nets, most significant first
def expand(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    bits = []
    for part in parts:
        name = net_name(part)
        match = re.fullmatch(r"([A-Za-z_][\w$.]*)\[(\d+):(\d+)\]", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits += [f"{base}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


# Read the instances of one module
def read_module(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"launch_registers: no module {top} in {path}")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell_type, name, body in pattern.findall(match.group(0)):
        if cell_type in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            pins[pin] = expression
        instances[name.lstrip("\\").strip()] = (cell_type, pins)
    return instances


def is_flop(cell_type):
    return re.match(r"sg13g2_s?df", cell_type) is not None


def is_buffer(cell_type):
    return re.match(r"sg13g2_(buf_|dlygate)", cell_type) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--left", required=True, nargs="+")
    parser.add_argument("--right", required=True, nargs="+")
    args = parser.parse_args()

    instances = read_module(args.netlist, args.top)
    print(f"launch_registers: {len(instances)} instances in {args.top}")

    # Index every pin by its net
    pins_on_net = {}
    for name, (cell_type, pins) in instances.items():
        for pin, expression in pins.items():
            for bit in expand(expression):
                pins_on_net.setdefault(bit, []).append((name, cell_type, pin))

    # Find the flop behind a net, through buffers
    def driver(net):
        for depth in range(8):
            sources = [(name, cell_type, pin) for name, cell_type, pin in pins_on_net.get(net, [])
                       if (is_flop(cell_type) and pin == "Q") or (is_buffer(cell_type) and pin == "X")]
            if len(sources) != 1:
                return None
            name, cell_type, pin = sources[0]
            if is_flop(cell_type):
                return name
            net = expand(instances[name][1]["A"])[0]
        return None

    # Find the instances that a net reaches, through buffers
    def loads(net):
        reached = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for name, cell_type, pin in pins_on_net.get(current, []):
                if is_buffer(cell_type) and pin == "A":
                    pending += expand(instances[name][1]["X"])
                elif not (is_flop(cell_type) and pin == "Q") and not (is_buffer(cell_type) and pin == "X"):
                    reached.add(name)
        return reached

    sides = {"left": args.left, "right": args.right}
    partitions = set(args.left) | set(args.right)
    failures = []
    launch_sets = {}
    for side, members in sides.items():
        launch_sets[side] = set()
        for partition in members:
            if partition not in instances:
                sys.exit(f"launch_registers: no partition {partition} in {args.top}")
            connections = instances[partition][1]
            for port in LAUNCHED_PORTS:
                if port not in connections:
                    sys.exit(f"launch_registers: {partition} has no connection on {port}")
                bits = expand(connections[port])
                for position, net in enumerate(bits):
                    index = len(bits) - 1 - position
                    port_bit = port if len(bits) == 1 else f"{port}[{index}]"
                    expected = f"{side}_{port}_reg" if len(bits) == 1 else f"{side}_{port}[{index}]_reg"
                    flop = driver(net)
                    if flop is None:
                        failures.append(f"{partition} {port_bit} is not driven by a flop (net {net})")
                        continue
                    launch_sets[side].add(flop)
                    if flop != expected:
                        failures.append(f"{partition} {port_bit} comes from {flop}, not {expected}")
        print(f"launch_registers: {side} partitions {' '.join(members)} read {len(launch_sets[side])} launch flops")

    # Check that each side's set reaches no other side's partition
    for side, members in sides.items():
        for flop in sorted(launch_sets[side]):
            q_net = expand(instances[flop][1]["Q"])[0]
            strays = sorted((loads(q_net) & partitions) - set(members))
            if strays:
                failures.append(f"{flop} of the {side} set also drives {' '.join(strays)}")
    shared = launch_sets["left"] & launch_sets["right"]
    print(f"launch_registers: {len(shared)} flops shared by both sides")

    for line in failures[:20]:
        print(f"launch_registers: {line}")
    if len(failures) > 20:
        print(f"launch_registers: and {len(failures) - 20} more")
    if failures or shared or not launch_sets["left"] or not launch_sets["right"]:
        print(f"launch_registers: {len(failures)} faults")
        return 1
    print("launch_registers: every partition reads its own side's set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
