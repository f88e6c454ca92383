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
SOURCE_FLOP = re.compile(r"\.u_lane\.(x0_s4|x1_s4|step_s4|x1_enable_s4|valid_s4|step_s3"
                         r"|product_s3|base_s3|forward_s3|negate_s3)(?:\[(\d+)\])?\$")
STAGE_FLOP = r"(x0_s4|x1_s4)\[(\d+)\]\$"
# Bits 14 to 17 of each stage-4 component register can hold the half bit
HALF_BITS = 4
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


def half_even(value, step):
    # The stage-4 register's bits as the ECO revision fills them: bit 14 +
    # step, the half bit of the rounding stage, holds half & (lsb | sticky)
    half = LOW + step
    increment = bit(value, half) & (bit(value, half + 1) | int(value & ((1 << half) - 1) != 0))
    return (value & ~(1 << half)) | (increment << half)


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
        row["x"][index], row["x"][2 + index] = x0, x1
    row["register"] = [half_even(value, step) for value in row["x"]]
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


def stage_expected(row):
    # Next state of bits 14 to 17 of the stage-4 component registers
    return {"x0_s4": {index * KEPT + position: bit(row["register"][index], LOW + position)
                      for index in range(2) for position in range(HALF_BITS)},
            "x1_s4": {index * KEPT + position: bit(row["register"][2 + index], LOW + position)
                      for index in range(2) for position in range(HALF_BITS)}}


def pack(bits):
    value = 0
    for index, bit_value in enumerate(bits):
        value |= bit_value << index
    return value


def input_values(netlist, inputs, rows, carried):
    # Stage-4 flops hold the ECO revision's half bits where carried is set,
    # and the wide values themselves, as in the base revision, where it is not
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
        elif kind == "forward_s3":
            column = [row["forward"] for row in rows]
        elif kind == "negate_s3":
            column = [row["negate"] for row in rows]
        elif kind in ("step_s3", "step_s4"):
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


def stage_targets(netlist, prefix):
    # Bits 14 to 17 of each stage-4 component register
    flops = {}
    for name, (master, pins) in netlist.instances.items():
        match = re.match(re.escape(prefix) + STAGE_FLOP, name)
        if match and netlist.sequential(name) and "D" in pins and int(match.group(2)) % KEPT < HALF_BITS:
            flops[name] = (match.group(1), int(match.group(2)), netlist.source(pins["D"]))
    return flops


def flop_signatures(rows):
    wanted = [expected(row) for row in rows]
    return lambda port, bit_index: pack([(entry[port] >> bit_index) & 1 for entry in wanted])


def stage_signatures(rows):
    wanted = [stage_expected(row) for row in rows]
    return lambda port, index: pack([entry[port][index] for entry in wanted])


# -----------------------------------------------------------------------------
# Patch of one lane
# -----------------------------------------------------------------------------

def source_nets(netlist, prefix):
    nets = {}
    for name, (master, pins) in netlist.instances.items():
        match = SOURCE_FLOP.search(name)
        if match and name.startswith(prefix) and "Q" in pins:
            nets[(match.group(1), int(match.group(2) or 0))] = pins["Q"]
    return nets


def flop_named(netlist, prefix, kind, index):
    wanted = "%s%s[%d]$" % (prefix, kind, index)
    found = [name for name in netlist.instances if name.startswith(wanted) and netlist.sequential(name)]
    if len(found) != 1:
        raise SystemExit("find_patch: no single flop %s" % wanted)
    return found[0]


def lane_patch(netlist, prefix, edits):
    # The half bit that the rounding stage will read, bit 14 + step of each
    # component, takes half & (lsb | sticky) at the data input of its
    # stage-4 register. The wide value X is the register's old data, and
    # X[13:0] is zero in a forward x0 and else nonzero exactly where P[13:0]
    # is, since A = a * 2^15 has no bit below 15. The rounding stage is not
    # touched.
    sources = source_nets(netlist, prefix)
    added = []

    def cell(name, master, **pins):
        name = prefix + "eco_" + name
        added.append(name)
        edits.append("cell %s sky130_fd_sc_hd__%s" % (name, master))
        for pin, net in pins.items():
            edits.append("connect %s %s %s" % (name, pin, net))
        return name

    def out(name):
        return prefix + "eco_" + name + "_out"

    # Step k not selected: !(step == k), from the stage-3 step flops
    step = [sources[("step_s3", 0)], sources[("step_s3", 1)]]
    not_step = [
        cell("not_step0", "or2_1", A=step[0], B=step[1], X=out("not_step0")),
        cell("not_step1", "nand2b_1", A_N=step[1], B=step[0], Y=out("not_step1")),
        cell("not_step2", "nand2b_1", A_N=step[0], B=step[1], Y=out("not_step2")),
        cell("not_step3", "nand2_1", A=step[0], B=step[1], Y=out("not_step3")),
    ]
    not_step = [name + "_out" for name in not_step]

    # Sticky bit of bits 13:0, real and imaginary
    low = {}
    for index in range(2):
        bits = [sources[("product_s3", index * XW + position)] for position in range(LOW)]
        groups = []
        for group, first in enumerate(range(0, LOW, 4)):
            pins = dict(zip("ABCD", bits[first:first + 4]))
            name = "low%d_or%d" % (index, group)
            cell(name, "or%d_1" % len(pins), X=out(name), **pins)
            groups.append(out(name))
        name = "low%d" % index
        cell(name, "or4_2", X=out(name), **dict(zip("ABCD", groups)))
        low[("x1_s4", index)] = out(name)
        # x0 of a forward butterfly, (a + b) * 2^15, has no bit below 15
        gated = "x0_low%d" % index
        cell(gated, "and2b_2", A_N=sources[("forward_s3", 0)], B=out(name), X=out(gated))
        low[("x0_s4", index)] = out(gated)

    for kind in ("x0_s4", "x1_s4"):
        for index in range(2):
            flops = [flop_named(netlist, prefix, kind, index * KEPT + position) for position in range(HALF_BITS + 1)]
            x = [netlist.source(netlist.instances[flop][1]["D"]) for flop in flops]
            below = low[(kind, index)]
            tag = "%s%d_" % (kind[:2], index)
            # Bit 14 + k holds x[k] & (!step_k | x[k + 1] | sticky below it)
            new = [
                cell(tag + "b14", "o31a_2", A1=not_step[0], A2=x[1], A3=below, B1=x[0], X=out(tag + "b14")),
                cell(tag + "b15", "o41a_2", A1=not_step[1], A2=x[2], A3=below, A4=x[0], B1=x[1],
                     X=out(tag + "b15")),
            ]
            cell(tag + "s15", "or2_1", A=below, B=x[0], X=out(tag + "s15"))
            new.append(cell(tag + "b16", "o41a_2", A1=not_step[2], A2=x[3], A3=out(tag + "s15"), A4=x[1], B1=x[2],
                            X=out(tag + "b16")))
            cell(tag + "s16", "or2_1", A=out(tag + "s15"), B=x[1], X=out(tag + "s16"))
            new.append(cell(tag + "b17", "o41a_2", A1=not_step[3], A2=x[4], A3=out(tag + "s16"), A4=x[2], B1=x[3],
                            X=out(tag + "b17")))
            for flop, name in zip(flops, new):
                edits.append("connect %s D %s_out" % (flop, name))
    return added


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
    stage_signature = stage_signatures(rows)
    edits, failures, total = [], 0, 0
    for lane, prefix in enumerate(prefixes):
        flops = targets(netlist, prefix)
        if not check(netlist, prefix, flops, rows, "base", False):
            raise SystemExit("find_patch: %s already rounds half to even" % prefix)
        if not check(netlist, prefix, stage_targets(netlist, prefix), rows, "base", True, stage_signature):
            raise SystemExit("find_patch: %s already fills the half bits" % prefix)
        if reference:
            reference_flops = targets(reference, prefix)
            reference_stage = stage_targets(reference, prefix)
            failures += len(check(reference, prefix, reference_flops, rows, "reference"))
            failures += len(check(reference, prefix, reference_stage, rows, "reference", True, stage_signature))

        # The edits are simulated, on the stage-4 registers and on the
        # rounding stage's flops behind them, and then proved
        lane_edits = []
        added = lane_patch(netlist, prefix, lane_edits)
        patched = Netlist(apply_edits(instances, cells, lane_edits), assigns, cells)
        stage = stage_targets(patched, prefix)
        if check(patched, prefix, stage, rows, "stage", True, stage_signature):
            raise SystemExit("find_patch: the half bits of %s are wrong" % prefix)
        if check(patched, prefix, flops, rows, "round"):
            raise SystemExit("find_patch: the rounding stage of %s does not round half to even" % prefix)
        if reference:
            for part, ours, theirs in (("round", flops, reference_flops), ("stage", stage, reference_stage)):
                ports = set(cone_inputs(patched, ours).values()) | set(cone_inputs(reference, theirs).values())
                patched_cone = os.path.join(cones, "patched_lane%d_%s.v" % (lane, part))
                reference_cone = os.path.join(cones, "reference_lane%d_%s.v" % (lane, part))
                write_cone(patched, ours, patched_cone, "patched", ports)
                write_cone(reference, theirs, reference_cone, "reference", ports)
                log = os.path.join(cones, "proof_lane%d_%s.log" % (lane, part))
                holds = prove(args.liberty, patched_cone, reference_cone, log)
                print("%-9s %s %s %s" % ("proof", prefix, part, "holds" if holds else "fails, see " + log))
                failures += not holds
        edits += lane_edits
        total += len(added)

        # The OR of the product's low bits and the step decode sit by the
        # flops they read and drive the long wires; the rest follows the
        # stage-4 registers it feeds.
        for name in added:
            if re.search(r"eco_low\d_or\d$|eco_low\d$", name):
                edits.append("near %s %sproduct_s3[ sources" % (name, prefix))
            elif re.search(r"eco_not_step\d$", name):
                edits.append("near %s %sstep_s3[ sources" % (name, prefix))
            else:
                kind = "x1_s4[" if re.search(r"eco_x1", name) else "x0_s4["
                edits.append("near %s %s%s" % (name, prefix, kind))

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/find_patch.py from %s\n" % args.netlist)
        handle.write("\n".join(edits) + "\n")
    proof = "proved" if reference else "not proved, no reference netlist"
    print("%d lanes, %d cells added, %d edits, %s, %d failures" % (len(prefixes), total, len(edits), proof, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
