#!/usr/bin/env python3
"""Queue-overflow ECO plan."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict, deque

PATTERNS = 4096
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def read_functions(path):
    # Output function of every combinational cell, as a Python expression
    functions = {}
    cell = pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin, direction = match.group(1), None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            direction = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and direction == "output":
            text = match.group(1)
            if re.search(r"IQ|int_|CLK", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return places


class Design:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                elif pin not in ("VDD", "VSS"):
                    self.loads[net].append((name, pin))
        self.gated = {pins["GCLK"]: pins["CLK"] for master, pins in instances.values() if "GCLK" in pins}
        self.flop_q = {}
        for name, (master, pins) in instances.items():
            if "Q" in pins and master not in functions:
                self.flop_q[FLOP_SUFFIX.sub("", name)] = pins["Q"]

    def simulate(self, seed, rerandom=()):
        # Every net that no combinational cell drives is a free variable, its
        # value drawn from the net's name, so that a second run differs only
        # in the nets named
        mask = (1 << PATTERNS) - 1
        values = {}
        for net in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    salt = "again" if current in rerandom else seed
                    values[current] = random.Random(f"{salt}:{current}").getrandbits(PATTERNS)
                    stack.pop()
                    continue
                pins = self.instances[source[0]][1]
                missing = [n for p, n in pins.items() if p not in self.functions[self.instances[source[0]][0]]
                           and p not in ("VDD", "VSS") and n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                master = self.instances[source[0]][0]
                v = {p: values[n] for p, n in pins.items() if n in values}
                result = eval(self.functions[master][source[1]], {}, {"v": v})
                if isinstance(result, bool) or result in (0, 1):
                    result = mask if result else 0
                values[current] = result & mask
                stack.pop()
        self.mask = mask
        return values

    def flop(self, name):
        if name not in self.flop_q:
            sys.exit(f"eco_plan: no register {name} in the netlist")
        return self.flop_q[name]


def find(values, target, mask, candidates=None, wanted=(True, False)):
    # Nets equal to the target, or to its complement, on every pattern
    found = {True: [], False: []}
    for net in candidates if candidates is not None else values:
        value = values[net]
        if True in wanted and value == target:
            found[True].append(net)
        if False in wanted and value == target ^ mask:
            found[False].append(net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reserve", nargs=2, required=True, metavar=("REGISTERS", "QUEUE"))
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"eco_plan: reading {args.netlist}")
    design = Design(read_netlist(args.netlist), read_functions(args.liberty))
    places = read_places(args.def_file)
    print(f"eco_plan: {len(design.instances)} instances, {len(places)} placed")

    values = design.simulate(1)
    mask = design.mask
    flop = lambda name: values[design.flop(name)]
    plan = {}

    # Nearest net of a list that can take one more load within the fanout
    # limit of 8
    def nearest(nets, point):
        def distance(net):
            source = design.driver.get(net)
            x, y = places.get(source[0], point) if source else point
            return math.hypot(x - point[0], y - point[1])
        nets = [net for net in nets if len(design.loads[net]) < 8]
        if not nets:
            sys.exit("eco_plan: every net of the function is at the fanout limit")
        return min(nets, key=distance)

    # Spare groups: the whole group nearest each reserved module's flops
    members = defaultdict(list)
    for name in design.instances:
        match = re.match(r"^spare_(\d+)_(\d+)$", name)
        if match:
            members[int(match.group(1))].append(name)

    def whole(group):
        for name in members[group]:
            for pin, net in design.instances[name][1].items():
                if pin not in ("CLK", "VDD", "VSS") and pin not in design.functions.get(design.instances[name][0], {}) \
                        and pin != "Q" and not re.match(r"^spare_\d+_low_\d+$", net):
                    return False
        return len(members[group]) == 8

    groups = {}
    for role, module in zip(("register_group", "queue_group"), args.reserve):
        points = [places[n] for n, (master, pins) in design.instances.items()
                  if n.startswith(module + ".") and "CLK" in pins and "D" in pins]
        mx = sum(x for x, _ in points) / len(points)
        my = sum(y for _, y in points) / len(points)
        free = [g for g in members if whole(g) and g not in groups.values()]
        group = min(free, key=lambda g: max(math.hypot(places[n][0] - mx, places[n][1] - my) for n in members[g]))
        groups[role] = group
        plan[role] = group
        print(f"eco_plan: {role} spare_{group} for {module}")
    register_point = places[f"spare_{groups['register_group']}_0"]
    queue_point = places[f"spare_{groups['queue_group']}_7"]

    # Register write strobe: the write toggle seen changing
    strobe = flop("u_core.u_spi_slave.u_toggle_sync.stage2[1]") ^ flop("u_core.u_spi_slave.write_toggle_seen")
    nets = find(values, strobe, mask, wanted=(True,))[True]
    if not nets:
        sys.exit("eco_plan: no net carries the register write strobe")
    plan["write_strobe"] = nearest(nets, register_point)

    # Written data bit 11
    nets = find(values, flop("u_core.u_spi_slave.write_hold[11]"), mask, wanted=(True,))[True]
    plan["write_bit"] = nearest(nets, register_point)

    # Address decode of STATUS (7'h02), negative
    address = [flop(f"u_core.u_spi_slave.command[{bit}]") for bit in range(7)]
    status = mask
    for bit in range(7):
        status &= address[bit] if bit == 1 else address[bit] ^ mask
    nets = find(values, status, mask, wanted=(False,))[False]
    if not nets:
        sys.exit("eco_plan: no net carries the STATUS address decode")
    plan["status_decode_n"] = nearest(nets, register_point)

    # Record offered to the queue outside a datapath reset, and the queue's
    # write enable, whose difference is a dropped record
    state = [flop(f"u_core.u_garble_resolver.u_back_end.state[{bit}]") for bit in range(3)]
    offer = state[2] & (state[1] ^ mask) & (state[0] ^ mask)
    offer &= (flop("u_core.u_reg_file.core_reset") | flop("u_core.u_mbist.bist_hold")) ^ mask
    found = find(values, offer, mask)
    if found[True]:
        plan["record_offered"] = nearest(found[True], queue_point)
    elif found[False]:
        plan["record_offered_n"] = nearest(found[False], queue_point)
    else:
        sys.exit("eco_plan: no net carries the queue's offered record")
    enable_net = design.instances["u_core.u_record_queue.u_bank_low.u_macro"][1]["A_MEN"]
    write_word = values[enable_net]
    if write_word & ~offer & mask:
        sys.exit("eco_plan: the queue writes a word with no record offered")
    found = find(values, write_word, mask)
    if found[False]:
        plan["write_word_n"] = nearest(found[False], queue_point)
    else:
        plan["write_word"] = nearest(found[True], queue_point)

    # Read value of bit 11: the net that the read strobe selects into the
    # read data register, and that the read strobe itself does not change
    rdata = [n for n in design.instances if FLOP_SUFFIX.sub("", n) == "u_core.u_reg_file.reg_rdata[11]"][0]
    q_net = design.instances[rdata][1]["Q"]
    d_net = design.instances[rdata][1]["D"]
    toggles = ["u_core.u_spi_slave.u_toggle_sync.stage2[0]", "u_core.u_spi_slave.read_toggle_seen"]
    strobe = flop(toggles[0]) ^ flop(toggles[1])
    varied = design.simulate(1, rerandom=[design.flop(name) for name in toggles])
    seen, queue = set(), deque([(d_net, None, 0)])
    read_value = None
    while queue:
        net, load, depth = queue.popleft()
        if net in seen or depth > 6:
            continue
        seen.add(net)
        if load and values[d_net] == (strobe & values[net]) | (~strobe & values[q_net] & mask) \
                and values[net] == varied[net]:
            read_value = (net, load)
            break
        source = design.driver.get(net)
        if source:
            for pin, input_net in design.instances[source[0]][1].items():
                if pin not in design.functions[design.instances[source[0]][0]] and pin not in ("VDD", "VSS"):
                    queue.append((input_net, (source[0], pin), depth + 1))
    if read_value is None:
        sys.exit("eco_plan: no read value net ahead of reg_rdata[11]")
    plan["read_value"] = read_value[0]
    plan["read_value_load"] = f"{read_value[1][0]} {read_value[1][1]}"

    # Core reset: the tree from the core reset mux, at the branch nearest the
    # queue group with room for one more load
    roots = [n for n, (master, pins) in design.instances.items() if n.startswith("u_core.u_core_reset_mux.")
             and master in design.functions]
    tree, queue = {}, deque((design.instances[n][1][p], 0) for n in roots for p in design.functions[design.instances[n][0]])
    while queue:
        net, inverted = queue.popleft()
        if net in tree:
            continue
        tree[net] = inverted
        for name, pin in design.loads[net]:
            master = design.instances[name][0]
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                output = design.instances[name][1].get("X", design.instances[name][1].get("Y"))
                queue.append((output, inverted ^ master.startswith("sg13g2_inv")))
    register_reset = design.instances[rdata][1]["RESET_B"]
    resets = [net for net, inverted in tree.items() if inverted == tree.get(register_reset)
              and any(pin == "RESET_B" for _, pin in design.loads[net]) and len(design.loads[net]) < 8]

    def reset_distance(net):
        points = [places[name] for name, pin in design.loads[net] if pin == "RESET_B"]
        return min(math.hypot(x - queue_point[0], y - queue_point[1]) for x, y in points)
    plan["core_reset"] = min(resets, key=reset_distance)

    # Scan chains, traced from scan_in, and the adjacent pair of clk flops
    # nearest the queue group on a chain of the shortest length
    pads = {}
    for name, (master, pins) in design.instances.items():
        if master == "sg13g2_IOPadIn":
            pads[pins.get("pad")] = pins.get("p2c")
    chains = []
    for index in range(args.chains):
        net, chain, scd = pads[f"scan_in[{index}]"], [], []
        while True:
            step = deque([net])
            found = None
            while step and found is None:
                current = step.popleft()
                for name, pin in design.loads[current]:
                    master = design.instances[name][0]
                    if pin == "SCD" and master.startswith("sg13g2_sdf"):
                        found = (name, current)
                    elif pin in ("A", "D") and re.match(r"sg13g2_(buf|inv|dlygate|dll)", master):
                        pins = design.instances[name][1]
                        step.append(pins.get("X") or pins.get("Y") or pins.get("Q"))
            if found is None:
                break
            chain.append(found[0])
            scd.append(found[1])
            net = design.instances[found[0]][1]["Q"]
        chains.append((chain, scd))
        print(f"eco_plan: chain {index}, {len(chain)} flops")
    shortest = min(len(chain) for chain, _ in chains)
    clock_of = lambda name: design.instances[name][1]["CLK"]
    roots = {}

    def clock_root(net):
        if net not in roots:
            roots[net] = clock_tree_root(design, net, pads)
        return roots[net]
    best = None
    for index, (chain, scd) in enumerate(chains):
        if len(chain) != shortest:
            continue
        for position in range(1, len(chain)):
            before, after = chain[position - 1], chain[position]
            if scd[position] != design.instances[before][1]["Q"]:
                continue
            if clock_root(clock_of(before)) != "clk" or clock_root(clock_of(after)) != "clk":
                continue
            x1, y1 = places[before]
            x2, y2 = places[after]
            distance = math.hypot(x1 - queue_point[0], y1 - queue_point[1]) + math.hypot(x2 - queue_point[0], y2 - queue_point[1])
            if best is None or distance < best[0]:
                best = (distance, index, before, after, scd[position])
    if best is None:
        sys.exit("eco_plan: no adjacent pair of clk flops on a chain of the shortest length")
    plan["scan_chain"] = best[1]
    plan["scan_before"] = best[2]
    plan["scan_after"] = best[3]
    plan["scan_net"] = best[4]

    # Scan enable: a branch of the scan_en tree, not inverted, that drives
    # scan enables
    tree, queue = {}, deque([(pads["scan_en"], 0)])
    while queue:
        net, inverted = queue.popleft()
        if net in tree:
            continue
        tree[net] = inverted
        for name, pin in design.loads[net]:
            master = design.instances[name][0]
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                output = design.instances[name][1].get("X", design.instances[name][1].get("Y"))
                queue.append((output, inverted ^ master.startswith("sg13g2_inv")))
    enables = [net for net, inverted in tree.items() if not inverted and any(pin == "SCE" for _, pin in design.loads[net])]
    plan["scan_enable"] = nearest(enables, queue_point)
    print(f"eco_plan: scan chain {best[1]} of {shortest} flops, between {best[2]} and {best[3]}")

    with open(args.output, "w") as output:
        for key, value in plan.items():
            print(f"eco_plan: {key} {value}")
            output.write(f"dict set eco_plan {key} {{{value}}}\n")
    print(f"eco_plan: wrote {args.output}")


def clock_tree_root(design, net, pads):
    # Pad port behind a clock net, through buffers, inverters, gates and the
    # functional input of test clock muxes
    for _ in range(100):
        if net in design.gated:
            net = design.gated[net]
            continue
        source = design.driver.get(net)
        if source is None:
            break
        name, _ = source
        master, pins = design.instances[name]
        if master.startswith("sg13g2_mux2"):
            net = pins["A0"]
        else:
            net = pins.get("A", pins.get("CLK"))
            if net is None:
                break
    for port, core_net in pads.items():
        if core_net == net:
            return port
    return net


if __name__ == "__main__":
    main()
