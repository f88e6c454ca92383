#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# find_patch.py : rounding ECO edits for a flat layout netlist
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

LANE_PREFIX = re.compile(r"^(u_transform\.g_lane\[(\d+)\]\.u_lane\.)u_round\.")
SOURCE_FLOP = re.compile(r"\.u_lane\.(x0_s4|x1_s4|forward_s4|step_s4|x1_enable_s4|valid_s4"
                         r"|product_s3|base_s3|forward_s3|negate_s3)(?:\[(\d+)\])?\$")
CARRY_FLOP = r"(x0_s4|x1_s4|forward_s4)(?:\[(\d+)\])?\$"
XW = 33
MW = 17
LOW = 14
KEPT = XW - LOW
VECTORS = 8192
MASK = (1 << VECTORS) - 1


# -----------------------------------------------------------------------------
# Liberty and netlist
# -----------------------------------------------------------------------------

def read_liberty(path):
    cells = {}
    cell = pin = None
    direction = function = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = match.group(1)
            cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
            continue
        if cell is None:
            continue
        if re.match(r"(ff|latch|statetable)\s*\(", text):
            cells[cell]["sequential"] = True
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            direction = function = None
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cells[cell]["inputs"].append(pin)
            elif direction == "output":
                cells[cell]["outputs"][pin] = None
        match = re.match(r'function\s*:\s*"(.*)"', text)
        if match and pin and direction == "output":
            cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_function(text):
    text = text.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    return compile(text, text, "eval")


NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*$", statement, re.S)
        if match:
            assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r"(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + NAME + r"\s*\)", match.group(3)):
            pins[pin] = clean(net)
        instances[clean(match.group(2))] = (match.group(1), pins)
    return instances, assigns


# -----------------------------------------------------------------------------
# Logic cones
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, assigns, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            info = cells.get(master)
            if info is None:
                continue
            for pin, net in pins.items():
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in info["inputs"]:
                    self.loads[net].append((name, pin))
        self.alias = dict(assigns)

    def source(self, net):
        while net in self.alias and net not in self.driver:
            net = self.alias[net]
        return net

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def cone(self, nets):
        # Combinational cells behind the nets, in evaluation order, and the
        # flop outputs that feed them
        order, inputs, seen = [], set(), set()
        stack = [(self.source(net), False) for net in nets]
        while stack:
            net, done = stack.pop()
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                inputs.add(net)
                continue
            name = driver[0]
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            master, pins = self.instances[name]
            for pin in self.cells[master]["inputs"]:
                if pin in pins:
                    stack.append((self.source(pins[pin]), False))
        return order, inputs

    def simulate(self, order, values):
        values = dict(values)
        for name in order:
            master, pins = self.instances[name]
            info = self.cells[master]
            scope = {}
            for pin in info["inputs"]:
                net = self.source(pins.get(pin, "1'b0"))
                scope[pin] = values.get(net, MASK if net == "1'b1" else 0)
            for pin, function in info["outputs"].items():
                if pin in pins and function:
                    values[pins[pin]] = eval(python_function(function), {}, scope) & MASK
        return values


# -----------------------------------------------------------------------------
# Stimulus and the rounding stage of the ECO revision
# -----------------------------------------------------------------------------

def rhe(value, shift):
    quotient = value >> shift
    rest = value - (quotient << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and quotient & 1):
        quotient += 1
    return quotient


def component(rng, step):
    # Half the values sit on or next to a tie, with at most one low bit set
    shift = 15 + step
    if rng.random() < 0.5:
        return rng.randrange(-(1 << (XW - 1)), 1 << (XW - 1))
    quotient = rng.choice((rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-40000, 40000) >> step))
    value = (quotient << shift) + (1 << (shift - 1)) * rng.randint(0, 1)
    if rng.random() < 0.6:
        value += 1 << rng.randrange(shift - 1)
    return max(-(1 << (XW - 1)), min((1 << (XW - 1)) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit(value, index):
    return (value >> index) & 1


def butterfly_row(rng):
    # Stage-3 registers of one butterfly, chosen so that x0 or x1 sits near a
    # tie, and the stage-4 registers and wide values that follow from them
    step = rng.randrange(4)
    mode = rng.choice(("forward", "inverse", "multiply"))
    forward = int(mode == "forward")
    negate = int(mode == "multiply" and rng.randint(0, 1))
    product, base = [], []
    for _ in range(2):
        if mode == "forward":
            high = component(rng, step) >> 15
            base.append(signed(high, MW))
            product.append(component(rng, step))
        elif mode == "inverse":
            base.append(rng.randrange(-32768, 32768))
            target = signed(component(rng, step), 32)
            scaled = base[-1] << 15
            product.append(target - scaled if rng.randint(0, 1) else scaled - target)
        else:
            base.append(0)
            product.append(component(rng, step))
    row = {"step": step, "x1_enable": int(mode != "multiply"), "valid": rng.randint(0, 1),
           "forward": forward, "negate": negate, "product": [signed(p, XW) for p in product],
           "base": base, "x": [0] * 4, "register": [0] * 4}
    for index in range(2):
        p = row["product"][index]
        scaled = signed(base[index] << 15, XW)
        total = signed(scaled + p, XW)
        difference = signed(scaled - p, XW)
        x0 = scaled if forward else (difference if negate else total)
        x1 = p if forward else difference
        low = int(p & ((1 << LOW) - 1) != 0)

        # Bit 14 of the stage-4 registers as the ECO revision fills them
        carried0 = (bit(p, LOW) ^ low) if forward else bit(x0, LOW)
        carried1 = bit(p, LOW) if negate else bit(x1, LOW)
        row["x"][index], row["x"][2 + index] = x0, x1
        row["register"][index] = (x0 & ~(1 << LOW)) | (carried0 << LOW)
        row["register"][2 + index] = (x1 & ~(1 << LOW)) | (carried1 << LOW)
    return row


def stimulus(seed):
    rng = random.Random(seed)
    return [butterfly_row(rng) for _ in range(VECTORS)]


def expected(row):
    results, overflow, magnitude = [], [], []
    for value in row["x"]:
        rounded = rhe(value, 15 + row["step"])
        limited = max(-32768, min(32767, rounded))
        results.append(limited & 0xFFFF)
        overflow.append(int(limited != rounded))
        magnitude.append(abs(limited))
    enable = row["x1_enable"]
    return {
        "out_x0": results[0] | results[1] << 16,
        "out_x1": (results[2] | results[3] << 16) if enable else 0,
        "out_sat": overflow[0] | overflow[1] | (enable & (overflow[2] | overflow[3])),
        "out_max": max(magnitude[0], magnitude[1], max(magnitude[2], magnitude[3]) if enable else 0),
        "out_valid": row["valid"],
    }


def carry_expected(row):
    # Next state of the stage-4 flops that the ECO revision fills anew
    return {"x0_s4": {index * KEPT: bit(row["register"][index], LOW) for index in range(2)},
            "x1_s4": {index * KEPT: bit(row["register"][2 + index], LOW) for index in range(2)},
            "forward_s4": {0: row["forward"]}}


def pack(bits):
    value = 0
    for index, bit_value in enumerate(bits):
        value |= bit_value << index
    return value


def input_values(netlist, inputs, rows, carried):
    # Stage-4 flops hold the ECO revision's bit 14 where carried is set, and
    # the wide values themselves, as in the base revision, where it is not
    values = {}
    for net in inputs:
        driver = netlist.driver.get(net)
        match = SOURCE_FLOP.search(driver[0]) if driver else None
        if not match:
            raise SystemExit("find_patch: unexpected input %s of the rounding stage" % net)
        kind, index = match.group(1), int(match.group(2) or 0)
        if kind in ("x0_s4", "x1_s4"):
            part = (0 if kind == "x0_s4" else 2) + index // KEPT
            source = "register" if carried else "x"
            column = [bit(row[source][part], LOW + index % KEPT) for row in rows]
        elif kind == "product_s3":
            column = [bit(row["product"][index // XW], index % XW) for row in rows]
        elif kind == "base_s3":
            column = [bit(row["base"][index // MW], index % MW) for row in rows]
        elif kind in ("forward_s3", "forward_s4"):
            column = [row["forward"] for row in rows]
        elif kind == "negate_s3":
            column = [row["negate"] for row in rows]
        elif kind == "step_s4":
            column = [bit(row["step"], index) for row in rows]
        elif kind == "x1_enable_s4":
            column = [row["x1_enable"] for row in rows]
        else:
            column = [row["valid"] for row in rows]
        if driver[1] not in ("Q",):
            column = [1 - value for value in column]
        values[net] = pack(column)
    return values


def targets(netlist, prefix):
    flops = {}
    for name, (master, pins) in netlist.instances.items():
        if name.startswith(prefix + "u_round.") and netlist.sequential(name) and "D" in pins:
            match = re.search(r"u_round\.(\w+)(?:\[(\d+)\])?\$", name)
            if match:
                flops[name] = (match.group(1), int(match.group(2) or 0), netlist.source(pins["D"]))
    return flops


def carry_targets(netlist, prefix):
    # Bit 14 of each stage-4 component register, and the forward flop
    flops = {}
    for name, (master, pins) in netlist.instances.items():
        match = re.match(re.escape(prefix) + CARRY_FLOP, name)
        if not match or not netlist.sequential(name) or "D" not in pins:
            continue
        kind, index = match.group(1), int(match.group(2) or 0)
        if kind == "forward_s4" or index % KEPT == 0:
            flops[name] = (kind, index, netlist.source(pins["D"]))
    return flops


def flop_signatures(rows):
    wanted = [expected(row) for row in rows]
    return lambda port, bit_index: pack([(entry[port] >> bit_index) & 1 for entry in wanted])


def carry_signatures(rows):
    wanted = [carry_expected(row) for row in rows]
    return lambda port, index: pack([entry[port][index] for entry in wanted])


# -----------------------------------------------------------------------------
# Patch of one lane
# -----------------------------------------------------------------------------

def component_signatures(rows, part):
    half, lsb, sum0 = [], [], []
    for row in rows:
        truncated = row["x"][part] >> (14 + row["step"])
        half.append(truncated & 1)
        lsb.append((truncated >> 1) & 1)
        sum0.append(((truncated >> 1) + (truncated & 1)) & 1)
    return {"half": pack(half), "sum": pack(sum0)}, pack(lsb)


def source_nets(netlist, prefix):
    nets = {}
    for name, (master, pins) in netlist.instances.items():
        match = SOURCE_FLOP.search(name)
        if match and name.startswith(prefix) and "Q" in pins:
            nets[(match.group(1), int(match.group(2) or 0))] = pins["Q"]
    return nets


# Where the half-up increment enters: the half bit itself, bit 0 of the sum,
# or both where synthesis used each in a different place
POINTS = (("sum",), ("half",), ("sum", "half"))


def flop_named(netlist, prefix, kind, index):
    wanted = "%s%s[%d]$" % (prefix, kind, index)
    found = [name for name in netlist.instances if name.startswith(wanted) and netlist.sequential(name)]
    if len(found) != 1:
        raise SystemExit("find_patch: no single flop %s" % wanted)
    return found[0]


def carry_logic(netlist, prefix, reference, sources, cell, edits):
    # Bit 14 of each stage-4 register carries the sticky bit: x0 = A + P and
    # x1 = A - P with A a multiple of 2^15 give x0[14] ^ x1[14] = |P[13:0].
    # A negated multiply takes P[14] into x1, which is unused there, and x0
    # of a forward butterfly, (a + b) * 2^15, carries P[14] ^ |P[13:0] in
    # its bit 14, which the rounding stage reads as zero by the new forward
    # flop.
    start = "%sforward_s4$" % prefix
    found = [name for name in (reference.instances if reference else ()) if name.startswith(start)]
    forward_flop = found[0] if found else start + "_DFF_P_"
    forward = prefix + "forward_s4"
    cell(forward_flop, "sky130_fd_sc_hd__sdfxtp_4", D=sources[("forward_s3", 0)], Q=forward)
    edits.append("flop %s %sx0_s4[ %sx1_s4[ %sstep_s4[" % (forward_flop, prefix, prefix, prefix))

    carried = {}
    for index in range(2):
        bits = [sources[("product_s3", index * XW + position)] for position in range(LOW)]
        above = sources[("product_s3", index * XW + LOW)]
        tag = "%seco_sticky%d_" % (prefix, index)
        groups = []
        for group, first in enumerate(range(0, LOW, 4)):
            pins = dict(zip("ABCD", bits[first:first + 4]))
            master = "sky130_fd_sc_hd__or%d_1" % len(pins)
            groups.append(tag + "or%d" % group)
            cell(groups[-1], master, X=groups[-1], **pins)
        low = tag + "any"
        cell(low, "sky130_fd_sc_hd__or4_1", X=low, **dict(zip("ABCD", groups)))
        cell(tag + "carry", "sky130_fd_sc_hd__xor2_1", A=low, B=above, X=tag + "carry")

        # New data into bit 14 of both registers, ahead of their D pins
        for kind, select, data in (("x0_s4", ("forward_s3", 0), tag + "carry"), ("x1_s4", ("negate_s3", 0), above)):
            flop = flop_named(netlist, prefix, kind, index * KEPT)
            old = netlist.source(netlist.instances[flop][1]["D"])
            others = [name for name, _ in netlist.loads[old] if name != flop]
            if others:
                raise SystemExit("find_patch: the data of %s also reaches %s" % (flop, others[0]))
            mux = "%seco_%s_bit14_%d" % (prefix, kind[:2], index)
            cell(mux, "sky130_fd_sc_hd__mux2_1", A0=old, A1=data, S=sources[select], X=mux)
            edits.append("move_loads %s %s %s" % (old, mux, mux))

        # The rounding stage takes bit 14 of x0 gated by the forward flop,
        # and the scan chain keeps the register itself
        raw0 = sources[("x0_s4", index * KEPT)]
        raw1 = sources[("x1_s4", index * KEPT)]
        gated = "%su_round.eco_x0_bit14_%d" % (prefix, index)
        cell(gated, "sky130_fd_sc_hd__and2b_1", A_N=forward, B=raw0, X=gated)
        edits.append("move_loads %s %s %s %su_round." % (raw0, gated, gated, prefix))
        sticky = "%su_round.eco_bit14_xor%d" % (prefix, index)
        cell(sticky, "sky130_fd_sc_hd__xor2_1", A=raw0, B=raw1, X=sticky)
        x0_sticky = "%su_round.eco_x0_sticky%d" % (prefix, index)
        cell(x0_sticky, "sky130_fd_sc_hd__and2b_1", A_N=forward, B=sticky, X=x0_sticky)
        carried[("x0", index)] = (gated, x0_sticky)
        carried[("x1", index)] = (raw1, sticky)
    return carried


def lane_patch(netlist, prefix, reference, rows, edits, points):
    flops = targets(netlist, prefix)
    order, inputs = netlist.cone([net for _, _, net in flops.values()])
    values = netlist.simulate(order, input_values(netlist, inputs, rows, False))
    cone_cells = set(order)

    sources = source_nets(netlist, prefix)
    step = [sources[("step_s4", 0)], sources[("step_s4", 1)]]
    base = prefix + "u_round.eco_"
    added = []

    def cell(name, master, **pins):
        added.append(name)
        edits.append("cell %s %s" % (name, master))
        for pin, net in pins.items():
            edits.append("connect %s %s %s" % (name, pin, net))

    def round_cell(name, master, **pins):
        cell(base + name, master, **pins)

    carried = carry_logic(netlist, prefix, reference, sources, cell, edits)

    # The step flops already carry the whole rounding stage, so the new cells
    # take a buffered copy of each bit.
    for bit in range(2):
        round_cell("step%d" % bit, "sky130_fd_sc_hd__buf_4", A=step[bit], X=base + "step%d" % bit)
    step = [base + "step0", base + "step1"]

    for part in range(4):
        kind = "x0_s4" if part < 2 else "x1_s4"
        x = {bit: sources[(kind, (part % 2) * KEPT + bit - LOW)] for bit in range(LOW, LOW + 5)}
        x[LOW], low = carried[("x0" if part < 2 else "x1", part % 2)]
        signatures, lsb = component_signatures(rows, part)
        direct, inverse = [], []
        for point in points:
            wanted = signatures[point]
            direct += [net for net in values if values[net] == wanted and net not in inputs]
            inverse += [net for net in values if values[net] == (~wanted & MASK) and net not in inputs]
        direct, inverse = roots(netlist, direct, inverse)
        if not direct and not inverse:
            return None

        # Bits 14 to 16 fall below the half bit as the step grows, so sticky
        # is s1 & (x14 | x15 | s0 & x16) | s0 & x14 | low. Two levels straight
        # from the flops keep it off the path through the increment.
        tag = "%d_" % part
        round_cell(tag + "wide", "sky130_fd_sc_hd__a211o_1", A1=step[0], A2=x[16], B1=x[14], C1=x[15],
                   X=base + tag + "wide")
        round_cell(tag + "sticky", "sky130_fd_sc_hd__a221o_1", A1=step[1], A2=base + tag + "wide",
                   B1=step[0], B2=x[14], C1=low, X=base + tag + "sticky")

        # The quotient's lowest bit, from the stage's own scaling mux where
        # it has one that no increment point feeds
        patched = set(direct) | set(inverse)
        lsb_net = None
        for net in sorted(net for net in values if values[net] == lsb and net not in inputs):
            order, _ = netlist.cone([net])
            behind = {pins[pin] for name in order for pin, (master, pins) in [(pin, netlist.instances[name])
                      for pin in netlist.cells[netlist.instances[name][0]]["outputs"]] if pin in pins}
            if not behind & patched:
                lsb_net = net
                break
        if lsb_net is None:
            lsb_net = base + tag + "lsb"
            round_cell(tag + "lsb", "sky130_fd_sc_hd__mux4_2", A0=x[15], A1=x[16], A2=x[17], A3=x[18],
                       S0=step[0], S1=step[1], X=lsb_net)

        # Every copy of the increment point keeps its value only where the
        # quotient is odd or a bit below the half bit is set, and an inverted
        # copy likewise. One gate then lies on the stage's path.
        for index, net in enumerate(direct):
            new = base + tag + "even%d" % index
            round_cell(tag + "even%d" % index, "sky130_fd_sc_hd__o21a_2", A1=lsb_net, A2=base + tag + "sticky",
                       B1=net, X=new)
            edits += ["connect %s %s %s" % (name, pin, new) for name, pin in netlist.loads[net]]
            check_loads(netlist, net, cone_cells)
        for index, net in enumerate(inverse):
            new = base + tag + "odd%d" % index
            round_cell(tag + "odd%d" % index, "sky130_fd_sc_hd__o21bai_2", A1=lsb_net, A2=base + tag + "sticky",
                       B1_N=net, Y=new)
            edits += ["connect %s %s %s" % (name, pin, new) for name, pin in netlist.loads[net]]
            check_loads(netlist, net, cone_cells)

    # A net may not share its name with a cell, which simulators refuse
    for index, line in enumerate(edits):
        fields = line.split()
        if fields[0] == "connect" and fields[3] in added:
            fields[3] += "_out"
        elif fields[0] == "move_loads" and fields[2] in added:
            fields[2] += "_out"
        edits[index] = " ".join(fields)
    return flops, added


def fewer_loads(instances, assigns, cells, prefix, flops, rows, edits, added):
    # A copy of the increment point also feeds the carry into bit 1, which
    # is lsb & half and so the same with either copy, since the new one
    # differs only where the quotient is even. Each base load goes back to
    # its old net wherever the lane's flops still round half to even, and
    # new cells that then drive nothing are swept. This keeps the sticky
    # term off the carry chain.
    new = set(added)
    patched = apply_edits(instances, cells, edits)
    order, _ = Netlist(patched, assigns, cells).cone([net for _, _, net in flops.values()])
    nets = {net for name in set(order) | set(flops) for net in patched[name][1].values()}
    scope = {name: entry for name, entry in instances.items() if nets & set(entry[1].values())}
    kept = list(edits)
    for line in edits:
        fields = line.split()
        if fields[0] != "connect" or fields[1] in new:
            continue
        trial = [edit for edit in kept if edit != line]
        if not check(Netlist(apply_edits(scope, cells, trial), assigns, cells), prefix, flops, rows, None):
            kept = trial

    while True:
        masters = dict(line.split()[1:3] for line in kept if line.startswith("cell "))
        driven, read = {}, set()
        for line in kept:
            fields = line.split()
            if fields[0] == "move_loads":
                read.add(fields[2])
            elif fields[0] == "connect" and fields[1] in masters and fields[2] in cells[masters[fields[1]]]["outputs"]:
                driven[fields[1]] = fields[3]
            elif fields[0] == "connect":
                read.add(fields[3])
        dead = {name for name, net in driven.items() if net not in read}
        if not dead:
            break
        kept = [line for line in kept if line.split()[1] not in dead]
    return kept, [name for name in added if name in masters]


def roots(netlist, direct, inverse):
    # A buffer or inverter behind another copy follows it once that is patched
    found = set(direct) | set(inverse)

    def behind_copy(net):
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        inputs = [pin for pin in netlist.cells[master]["inputs"] if pin in pins]
        return len(inputs) == 1 and netlist.source(pins[inputs[0]]) in found

    return ([net for net in direct if not behind_copy(net)],
            [net for net in inverse if not behind_copy(net)])


def check_loads(netlist, net, cone_cells):
    for name, _ in netlist.loads[net]:
        if name not in cone_cells and not netlist.sequential(name):
            raise SystemExit("find_patch: %s reaches %s outside the rounding stage" % (net, name))


# -----------------------------------------------------------------------------
# Check by simulation
# -----------------------------------------------------------------------------

def apply_edits(instances, cells, edits):
    # In order, as the router applies them. A move_loads with a prefix moves
    # only the loads under it.
    patched = {name: (master, dict(pins)) for name, (master, pins) in instances.items()}
    for line in edits:
        fields = line.split()
        if fields[0] == "cell":
            patched[fields[1]] = (fields[2], {})
        elif fields[0] == "connect":
            patched[fields[1]][1][fields[2]] = fields[3]
        elif fields[0] == "move_loads":
            old, new, keep = fields[1:4]
            under = fields[4] if len(fields) > 4 else ""
            for name, (master, pins) in patched.items():
                if name == keep or not name.startswith(under):
                    continue
                for pin, net in pins.items():
                    if net == old and pin in cells[master]["inputs"]:
                        pins[pin] = new
    return patched


def check(netlist, prefix, flops, rows, label, carried=True, signature=None):
    signature = signature or flop_signatures(rows)
    order, inputs = netlist.cone([net for _, _, net in flops.values()])
    values = netlist.simulate(order, input_values(netlist, inputs, rows, carried))
    wrong = []
    for name, (port, bit, net) in sorted(flops.items()):
        if values.get(net) != signature(port, bit):
            wrong.append(name)
    if label:
        print("%-9s %s %d flops, %d differ from half to even" % (label, prefix, len(flops), len(wrong)))
    return wrong


def port(name):
    return re.sub(r"\W", "_", name)


def cone_inputs(netlist, flops):
    _, inputs = netlist.cone([net for _, _, net in flops.values()])
    names = {}
    for net in inputs:
        driver, pin = netlist.driver[net]
        match = SOURCE_FLOP.search(driver)
        names[net] = port("%s_%s_%s" % (match.group(1), match.group(2) or 0, pin))
    return names


def write_cone(netlist, flops, path, module, ports):
    # The logic between the source flops and the D pins of the given flops,
    # as a module whose ports are named after the flops. Both sides of a
    # proof get the same inputs, used or not.
    order, inputs = netlist.cone([net for _, _, net in flops.values()])
    names = cone_inputs(netlist, flops)
    outputs = {}
    for name, (kind, bit, net) in flops.items():
        outputs[port("%s_%d" % (kind, bit))] = net

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        net = netlist.source(net)
        return names.get(net) or "n_" + port(net)

    lines = ["module %s (" % module,
             ",\n".join(["  input %s" % name for name in sorted(ports)]
                        + ["  output %s" % name for name in sorted(outputs)]),
             ");"]
    wires = set()
    body = []
    for index, name in enumerate(order):
        master, pins = netlist.instances[name]
        info = netlist.cells[master]
        used = [pin for pin in info["inputs"] + list(info["outputs"]) if pin in pins]
        for pin in used:
            if pin in info["outputs"]:
                wires.add(wire(pins[pin]))
        body.append("  %s c%d (%s);" % (master, index,
                                        ", ".join(".%s(%s)" % (pin, wire(pins[pin])) for pin in used)))
    lines += ["  wire %s;" % net for net in sorted(wires) if net not in names.values()]
    lines += body
    lines += ["  assign %s = %s;" % (name, wire(net)) for name, net in sorted(outputs.items())]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


PROOF = """read_liberty -ignore_miss_func {liberty}
read_verilog {patched}
read_verilog {reference}
hierarchy -check
flatten
miter -equiv -make_assert -flatten patched reference miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs miter
"""


def prove(liberty, patched, reference, log):
    # A SAT proof of the patched stage against the synthesized ECO revision
    script = PROOF.format(liberty=liberty, patched=patched, reference=reference)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="rounding ECO edits for a layout netlist")
    parser.add_argument("--netlist", required=True, help="flat netlist of the base layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", help="synthesized netlist of the ECO revision")
    parser.add_argument("--out", required=True, help="edit list for the layout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cones", help="folder for each lane's logic and proof, else that of --out")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    netlist = Netlist(instances, assigns, cells)
    prefixes = sorted({match.group(1) for match in map(LANE_PREFIX.match, instances) if match})
    if not prefixes:
        raise SystemExit("find_patch: no rounding stage in %s" % args.netlist)

    reference = None
    if args.reference:
        reference_instances, reference_assigns = read_netlist(args.reference)
        reference = Netlist(reference_instances, reference_assigns, cells)
    cones = args.cones or os.path.dirname(os.path.abspath(args.out))

    rows = stimulus(args.seed)
    carry_signature = carry_signatures(rows)
    edits, failures, total = [], 0, 0
    for lane, prefix in enumerate(prefixes):
        before = check(netlist, prefix, targets(netlist, prefix), rows, "base", False)
        if not before:
            raise SystemExit("find_patch: %s already rounds half to even" % prefix)
        if any(kind == "forward_s4" for kind, _, _ in carry_targets(netlist, prefix).values()):
            raise SystemExit("find_patch: %s already has its forward flop" % prefix)
        if reference:
            reference_flops = targets(reference, prefix)
            reference_carry = carry_targets(reference, prefix)
            failures += len(check(reference, prefix, reference_flops, rows, "reference"))
            failures += len(check(reference, prefix, reference_carry, rows, "reference", True, carry_signature))

        # Each way of patching is simulated first, then proved
        for points in POINTS:
            lane_edits = []
            found = lane_patch(netlist, prefix, reference, rows, lane_edits, points)
            if found is None:
                continue
            flops, added = found
            patched = Netlist(apply_edits(instances, cells, lane_edits), assigns, cells)
            carry = carry_targets(patched, prefix)
            label = "+".join(points)
            if check(patched, prefix, flops, rows, label):
                continue
            lane_edits, added = fewer_loads(instances, assigns, cells, prefix, flops, rows, lane_edits, added)
            patched = Netlist(apply_edits(instances, cells, lane_edits), assigns, cells)
            if check(patched, prefix, flops, rows, "fewer"):
                raise SystemExit("find_patch: the reduced patch of %s is wrong" % prefix)
            if check(patched, prefix, carry, rows, "carry", True, carry_signature):
                raise SystemExit("find_patch: bit 14 or the forward flop of %s is wrong" % prefix)
            if reference:
                proved = True
                for part, ours, theirs in (("round", flops, reference_flops), ("carry", carry, reference_carry)):
                    ports = set(cone_inputs(patched, ours).values()) | set(cone_inputs(reference, theirs).values())
                    patched_cone = os.path.join(cones, "patched_lane%d_%s.v" % (lane, part))
                    reference_cone = os.path.join(cones, "reference_lane%d_%s.v" % (lane, part))
                    write_cone(patched, ours, patched_cone, "patched", ports)
                    write_cone(reference, theirs, reference_cone, "reference", ports)
                    log = os.path.join(cones, "proof_lane%d_%s_%s.log" % (lane, part, label))
                    holds = prove(args.liberty, patched_cone, reference_cone, log)
                    print("%-9s %s %s %s" % ("proof", prefix, part, "holds" if holds else "fails, see " + log))
                    proved = proved and holds
                if not proved:
                    continue
            break
        else:
            raise SystemExit("find_patch: no patch found for %s" % prefix)
        edits += lane_edits
        total += len(added)

        # The OR of the product's low bits sits by the product flops and
        # drives the long wire, the data muxes sit by the registers they feed,
        # and the rest, the forward flop too, follows the rounding stage.
        for name in added:
            if name.startswith(prefix + "eco_sticky"):
                edits.append("near %s %sproduct_s3[ sources" % (name, prefix))
            elif name.startswith(prefix + "eco_x"):
                edits.append("near %s %s%s_s4[" % (name, prefix, name[len(prefix) + 4:len(prefix) + 6]))
            elif re.search(r"eco_step\d$", name):
                edits.append("near %s %sstep_s4[ sources" % (name, prefix))
            else:
                edits.append("near %s %su_round." % (name, prefix))

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/find_patch.py from %s\n" % args.netlist)
        handle.write("\n".join(edits) + "\n")
    proof = "proved" if reference else "not proved, no reference netlist"
    print("%d lanes, %d cells added, %d edits, %s, %d reference flops off the model"
          % (len(prefixes), total, len(edits), proof, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
