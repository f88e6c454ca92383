#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift simulation
# ------------------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "sky130A" / "libs.ref"
CELL_MODELS = KIT / "sky130_fd_sc_hd" / "verilog"
SRAM_MODELS = KIT / "sky130_sram_macros" / "verilog"

# The first stage of each synchronizer, by module
FIRST_STAGE = {"pcv_sync": "stage1", "pcv_reset_sync": "stage1"}


class ScanError(Exception):
    pass


def run(command, log, timeout, env=None):
    # Own process group, so that a time-out also ends the compiler jobs below
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
    if status != 0:
        raise ScanError(f"{command[0]} exited with {status}, see {log}")


# ==============================================================================
# Netlist
# ==============================================================================

def write_netlist(def_file, netlist, timeout):
    cells = KIT / "sky130_fd_sc_hd"
    srams = KIT / "sky130_sram_macros" / "lef"
    env = dict(os.environ,
               PLACED_DEF=str(def_file), PLACED_NETLIST=str(netlist),
               TECH_LEF=str(cells / "techlef" / "sky130_fd_sc_hd__nom.tlef"),
               CELL_LEF=str(cells / "lef" / "sky130_fd_sc_hd.lef"),
               SRAM_LEFS=" ".join(str(path) for path in sorted(srams.glob("*.lef"))))
    run(["openroad", "-threads", "4", "-no_splash", "-exit", str(ROOT / "scripts" / "placed_netlist.tcl")],
        netlist.with_suffix(".log"), timeout, env)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            raise ScanError(f"{path}: no module {top}")
        body = text[header.end():text.find("endmodule", header.end())]

        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);",
                                                  body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width or "", net_name(name)))

        self.alias = {}
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.alias[net_name(target)] = net_name(source)

        self.cells = {}
        self.pins = {}
        instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for cell, name, connections in instance.findall(body):
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            name = net_name(name)
            self.cells[name] = cell
            self.pins[name] = {pin: self.canonical(net_name(net)) for pin, net in connection.findall(connections)
                               if net.strip()}

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self, outputs_of):
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            outputs = outputs_of(self.cells[name])
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            found = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
            outputs.setdefault(name, set()).update(found)
    return outputs


def is_scan_flop(cell):
    return re.search(r"__s(e)?df", cell) is not None


def is_buffer(cell):
    return re.search(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|probec?_p)_\d+$", cell) is not None


def is_inverter(cell):
    return re.search(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$", cell) is not None


def is_clock_gate(cell):
    return re.search(r"__s?dlclkp_\d+$", cell) is not None


# ==============================================================================
# Chains
# ==============================================================================

def clock_of(netlist, flop):
    """Clock port and active edge behind a flop's clock pin."""
    pins = netlist.pins[flop]
    falling = "CLK_N" in pins
    net = pins.get("CLK_N", pins.get("CLK"))
    for _ in range(64):
        if net is None:
            break
        base = re.sub(r"\[\d+\]$", "", net)
        if base in netlist.clock_ports:
            return net, "falling" if falling else "rising"
        if net not in netlist.driver:
            break
        name, _pin = netlist.driver[net]
        cell = netlist.cells[name]
        if is_clock_gate(cell):
            net = netlist.pins[name].get("CLK")
        elif is_buffer(cell):
            net = netlist.pins[name].get("A")
        elif is_inverter(cell):
            falling = not falling
            net = netlist.pins[name].get("A")
        else:
            break
    raise ScanError(f"{flop}: clock comes from no clock port")


def gates_closed_in_shift(netlist):
    """Clock gates whose test enable is not scan_en, through buffers and inverter pairs."""
    closed = []
    for name, cell in sorted(netlist.cells.items()):
        if not is_clock_gate(cell):
            continue
        net = netlist.pins[name].get("SCE")
        inverted = False
        for _ in range(64):
            if net is None or net == "scan_en" or net not in netlist.driver:
                break
            driver, _pin = netlist.driver[net]
            if is_inverter(netlist.cells[driver]):
                inverted = not inverted
            elif not is_buffer(netlist.cells[driver]):
                break
            net = netlist.pins[driver].get("A")
        if net != "scan_en" or inverted:
            closed.append(name)
    return closed

def scan_successors(netlist, net, inverted):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for alias, source in netlist.alias.items():
            if source == net and re.fullmatch(r"scan_out\[\d+\]", alias):
                found.append(("port", int(alias[9:-1]), inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif is_buffer(cell) and pin == "A" and "X" in netlist.pins[name]:
                pending.append((netlist.pins[name]["X"], inverted))
            elif is_inverter(cell) and pin == "A" and "Y" in netlist.pins[name]:
                pending.append((netlist.pins[name]["Y"], not inverted))
    return found


def trace_chains(netlist, count):
    chains = []
    for index in range(count):
        net = netlist.canonical(f"scan_in[{index}]")
        inverted = False
        flops = []
        on_chain = set()
        while True:
            found = scan_successors(netlist, net, inverted)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise ScanError(f"chain {index}: {len(found)} scan connections after {where}: "
                                + ", ".join(str(item[1]) for item in found[:4]))
            kind, target, inverted = found[0]
            if kind == "port":
                if target != index:
                    raise ScanError(f"chain {index}: scan_in[{index}] reaches scan_out[{target}]")
                break
            if target in on_chain:
                raise ScanError(f"chain {index}: loop at {target}")
            flops.append(target)
            on_chain.add(target)
            pins = netlist.pins[target]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net, inverted = pins["Q_N"], not inverted
            else:
                raise ScanError(f"chain {index}: {target} has no output")
        chains.append({"index": index, "flops": flops, "inverted": inverted})
    return chains


# ==============================================================================
# Synchronizers in the RTL
# ==============================================================================

def rtl_modules(files):
    modules = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    children = {}
    for name, body in modules.items():
        children[name] = {}
        for module in modules:
            pattern = r"\b" + module + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\("
            for instance in re.findall(pattern, body):
                children[name][instance] = module
    return children


def synchronizer_first_stage(children, top, flop):
    """The synchronizer module if a flop is the first stage of one, else None."""
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", flop)
    parts = name.split(".")
    module = top
    for part in parts[:-1]:
        instance = re.sub(r"\[\d+\]$", "", part)
        if instance in children.get(module, {}):
            module = children[module][instance]
    register = re.sub(r"(\[\d+\])+$", "", parts[-1])
    if module in FIRST_STAGE and register == FIRST_STAGE[module]:
        return module
    return None


# ==============================================================================
# Testbench
# ==============================================================================

def sram_stub(model):
    text = model.read_text()
    header = re.search(r"^\s*module\s+\w+.*?(?=^\s*reg\b)", text, re.S | re.M)
    if not header:
        raise ScanError(f"{model}: no port list found")
    outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", header.group(0), re.M)
    lines = [header.group(0).rstrip()]
    lines += [f"  assign {name} = '0;" for name in outputs]
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_bench(path, netlist, top, chains, period_ns, pattern_bits):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + pattern_bits
    count = len(chains)
    held = {"core_rst_n": "1'b1", "apb_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}
    lines = [
        "// generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam realtime HALF_PERIOD = {period_ns / 2.0:.3f};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};",
        "",
    ]
    connections = []
    for direction, width, name in netlist.ports:
        if direction == "input" and name in netlist.clock_ports:
            lines.append(f"  logic {name} = 1'b0;")
            connections.append(f".{name}({name})")
        elif direction == "input" and name == "scan_in":
            lines.append(f"  logic {width} scan_in = '0;")
            connections.append(".scan_in(scan_in)")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, chr(39) + '0')})")
        elif name == "scan_out":
            lines.append(f"  wire {width} scan_out;")
            connections.append(".scan_out(scan_out)")
        else:
            connections.append(f".{name}()")
    lines += [
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    lines += [f"  always #(HALF_PERIOD) {clock} = ~{clock};" for clock in sorted(netlist.clock_ports)]
    lines += [
        "",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  logic [31:0] state;",
        "  int failed;",
        "",
        "  // Shift: scan_in changes and scan_out is sampled at the falling edge",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));",
        "      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[chain][bit_index] = state[0];",
        "      end",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge " + sorted(netlist.clock_ports)[0] + ");",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]",
        "            && scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin",
        "          if (errors[chain] == 0) first_error[chain] = cycle;",
        "          errors[chain]++;",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d length %0d bits compared %0d mismatches %0d first at cycle %0d\",",
        "               chain, LENGTH[chain], CYCLES - LENGTH[chain], errors[chain], first_error[chain]);",
        "      if (errors[chain] != 0) failed++;",
        "    end",
        "    if (failed == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        "    #((CYCLES + 10) * 2 * HALF_PERIOD);",
        "    $display(\"SCAN SHIFT FAIL watchdog\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", default="build/flow/place/placed.def")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="pcv_top")
    parser.add_argument("--rtl", nargs="*")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clocks", default="core_clk,apb_clk")
    parser.add_argument("--period-ns", type=float, default=50.0)
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = [Path(path) for path in args.rtl] if args.rtl else sorted((ROOT / "rtl").glob("*.sv"))
    primitives = CELL_MODELS / "primitives.v"
    cell_library = CELL_MODELS / "sky130_fd_sc_hd.v"
    for path in rtl + [primitives, cell_library]:
        if not path.is_file():
            raise ScanError(f"missing {path}")

    # Netlist of the placed layout
    if args.netlist:
        netlist_file = (ROOT / args.netlist).resolve()
        if not netlist_file.is_file():
            raise ScanError(f"missing {netlist_file}")
    else:
        def_file = (ROOT / args.def_file).resolve()
        if not def_file.is_file():
            raise ScanError(f"missing {def_file}")
        netlist_file = out / f"{args.top}.v"
        write_netlist(def_file, netlist_file, args.timeout)
    netlist = Netlist(netlist_file, args.top)
    netlist.clock_ports = set(args.clocks.split(","))

    # SRAM macros as black boxes
    outputs = cell_outputs([cell_library])
    macros = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
    stubs = []
    for macro in macros:
        model = SRAM_MODELS / f"{macro}.v"
        if not model.is_file():
            raise ScanError(f"{macro}: neither a kit cell nor an SRAM macro")
        stubs.append(sram_stub(model))
        outputs[macro] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", stubs[-1], re.M))
    (out / "sram_stubs.v").write_text("// generated by scripts/scan_shift.py\n" + "\n".join(stubs))
    netlist.index(lambda cell: outputs.get(cell, set()))

    # Trace and rules
    chains = trace_chains(netlist, args.chains)
    scan_flops = {name for name, cell in netlist.cells.items() if is_scan_flop(cell)}
    stitched = {flop for chain in chains for flop in chain["flops"]}
    problems = []
    if scan_flops - stitched:
        problems.append(f"{len(scan_flops - stitched)} scan flops on no chain, such as {sorted(scan_flops - stitched)[0]}")
    gates = [name for name, cell in netlist.cells.items() if is_clock_gate(cell)]
    closed = gates_closed_in_shift(netlist)
    if closed:
        problems.append(f"{len(closed)} clock gates whose test enable is not scan_en, such as {closed[0]}")
    children = rtl_modules(rtl)
    report = [f"{'chain':>5}  {'clock':<10} {'edges':<14} {'length':>6}  last flop"]
    for chain in chains:
        clocks = [clock_of(netlist, flop) for flop in chain["flops"]]
        ports = sorted({port for port, _edge in clocks})
        edges = [edge for _port, edge in clocks]
        chain["clock"] = ",".join(ports)
        if len(ports) != 1:
            problems.append(f"chain {chain['index']} mixes clocks {chain['clock']}")
        if "rising" in edges and "falling" in edges[edges.index("rising"):]:
            problems.append(f"chain {chain['index']} has a falling-edge flop after a rising-edge one")
        if not chain["flops"]:
            problems.append(f"chain {chain['index']} holds no flop")
        last = chain["flops"][-1] if chain["flops"] else None
        if last and synchronizer_first_stage(children, args.top, last):
            problems.append(f"chain {chain['index']} ends on a synchronizer's first stage, {last}")
        edge_text = "rising" if "falling" not in edges else f"{edges.count('falling')} falling"
        report.append(f"{chain['index']:>5}  {chain['clock']:<10} {edge_text:<14} {len(chain['flops']):>6}  {last}")
    report.append(f"scan flops {len(scan_flops)}, on chains {len(stitched)}")
    report.append(f"clock gates {len(gates)}, opened by scan_en {len(gates) - len(closed)}")
    (out / "chains.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # Shift simulation
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, netlist, args.top, chains, args.period_ns, args.pattern_bits)
    build = out / "obj"

    # The C++ build took over half an hour at the default -Os and about three
    # minutes at -O0, which leaves the thousand-cycle run short enough.
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "--Mdir", str(build),
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--output-groups", "16", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         str(primitives), str(cell_library), str(out / "sram_stubs.v"), str(netlist_file), str(bench)],
        out / "build.log", args.timeout)
    simulation_log = out / "simulation.log"
    run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        simulation_log, args.timeout)
    result = simulation_log.read_text()
    print("".join(line + "\n" for line in result.splitlines() if line.startswith(("chain", "SCAN"))), end="")
    print(f"scan shift: {time.time() - start:.0f} s")
    if "SCAN SHIFT PASS" not in result or "SCAN SHIFT FAIL" in result:
        problems.append("the chains did not return the pattern")
    if problems:
        raise ScanError("; ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"scan shift: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
