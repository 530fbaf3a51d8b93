#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist, chain by chain
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
TOP = "outrigger"
MACROS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
LIBERTY_DATES = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
HEADER = re.compile(r"^chain (\d+) clock (\w+) flops (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
MEMBER = re.compile(r"^  (\S+)$")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


def fail(message):
    print(f"scan_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def plain(name):
    return name.strip().replace("\\", "")


# Chain report

def read_chains(path):
    if not path.is_file():
        fail(f"{path} is missing")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            index, clock, count, port_in, port_out = header.groups()
            if int(index) != len(chains) or int(port_in) != len(chains) or int(port_out) != len(chains):
                fail(f"{path}:{number}: chain {index} is out of order")
            chains.append({"clock": clock, "count": int(count), "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(plain(member.group(1)))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["count"]:
            fail(f"{path}: chain {index} names {len(chain['flops'])} flops, its header {chain['count']}")
    return chains


# Netlist

class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path} is missing")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if modules != [TOP]:
            fail(f"{path} holds modules {modules}, not one flat {TOP}")
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.cells = {}
        self.pins = {}
        self.loads = {}
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        instances = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
                continue
            alias = ASSIGN.match(statement)
            if alias:
                parent[root(plain(alias.group(1)))] = root(plain(alias.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{path}: unparsed statement '{statement[:120]}'")
            cell, name, connections = instance.groups()
            pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
            instances.append((cell, plain(name), pins))

        for cell, name, pins in instances:
            pins = {pin: root(net) for pin, net in pins.items()}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))
        self.root = root

    def cell(self, name):
        return self.cells[name]

    def scan_input(self, name, pin):
        # The scan input of a chain element, with the flop it loads
        cell = self.cells[name]
        if cell.startswith("SDFH") and pin == "SI":
            return name
        if cell.startswith("AO22") and pin == "A2":
            # Hold repair may put buffers between the multiplexer and its flop.
            net = self.pins[name].get("Y")
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                loads = self.loads.get(net, [])
                for flop, flop_pin in loads:
                    if self.cells[flop].startswith("DFFASRHQN") and flop_pin == "D":
                        return flop
                net = None
                if len(loads) == 1:
                    buffer, buffer_pin = loads[0]
                    if buffer_pin == "A" and self.cells[buffer].startswith(("BUF", "HB")):
                        net = self.pins[buffer].get("Y")
        return None

    def follow(self, net, port):
        # Scan loads of a net through buffers and inverters, with the inversion
        # on the way to each, and the inversion to the chain's output port
        found = []
        reached_port = None
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, flips = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.root(port):
                reached_port = flips
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                flop = self.scan_input(name, pin)
                if flop is not None:
                    found.append((flop, flips))
                elif pin == "A" and (cell.startswith("BUF") or cell.startswith("HB")):
                    stack.append((self.pins[name].get("Y"), flips))
                elif pin == "A" and cell.startswith("INV"):
                    stack.append((self.pins[name].get("Y"), flips ^ 1))
        return found, reached_port


def trace(netlist, index, chain):
    # Walk the chain from its input port and hold it to the report's order
    port_out = f"scan_out[{index}]"
    net = netlist.root(f"scan_in[{index}]")
    inversion = 0
    for position, expected in enumerate(chain["flops"]):
        found, _ = netlist.follow(net, port_out)
        if len(found) != 1:
            names = ", ".join(flop for flop, _ in found) or "nothing"
            fail(f"chain {index} position {position}: net {net} feeds {names}, the report has {expected}")
        flop, flips = found[0]
        if flop != expected:
            fail(f"chain {index} position {position}: {flop} is stitched where the report has {expected}")
        inversion ^= flips ^ 1
        net = netlist.pins[flop].get("QN")
    found, reached = netlist.follow(net, port_out)
    if found or reached is None:
        fail(f"chain {index} does not end at {port_out} after {len(chain['flops'])} flops")
    return inversion ^ reached


# Cell models

def cell_models(netlist, work):
    used = set(netlist.cells.values())
    models = []
    liberty_cells = set()
    flavours = set()
    for cell in sorted(used):
        if cell in MACROS:
            models.append(ROOT / "macros" / f"{cell}.v")
        elif cell.startswith("ICG"):
            model = ROOT / "tests" / "models" / f"{cell}.v"
            if not model.is_file():
                fail(f"no model for clock gate {cell} in tests/models")
            models.append(model)
        elif CELL.match(cell):
            liberty_cells.add(cell)
            flavours.add(VT_NAMES[CELL.match(cell).group(2)])
        else:
            fail(f"no model for cell {cell}")

    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libs = []
    for vt in sorted(flavours):
        for group, date in LIBERTY_DATES.items():
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib*"))
            if not matches:
                fail(f"no {group} {vt} Liberty in {lib_dir}")
            libs.append(str(matches[0]))
    target = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {target}"], work / "cells.log", 300)
    defined = set(re.findall(r"^module\s+(\w+)", target.read_text(), re.M))

    # Tap and fill cells have no function and no pins in the netlist
    stubs = []
    for cell in sorted(liberty_cells - defined):
        connected = any(netlist.pins[name] for name, kind in netlist.cells.items() if kind == cell)
        if connected:
            fail(f"Liberty gives no function for {cell}")
        stubs.append(f"module {cell};\nendmodule\n")
    (work / "stubs.v").write_text("".join(stubs))
    return [target, work / "stubs.v"] + models


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="placed or later database with stitched chains")
    source.add_argument("--netlist", type=Path, help="flat Verilog netlist")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    netlist_path = args.netlist
    if args.odb:
        if not args.odb.is_file():
            fail(f"{args.odb} is missing")
        netlist_path = work / f"{TOP}_scan.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb.resolve()}\nwrite_verilog {netlist_path}\n")
        run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
            work / "write_netlist.log", 300)
    netlist = Netlist(netlist_path)

    # Structure against the report
    inversions = [trace(netlist, index, chain) for index, chain in enumerate(chains)]
    stitched = sum(len(chain["flops"]) for chain in chains)
    flops = [name for name, cell in netlist.cells.items() if cell.startswith(("SDFH", "DFF"))]
    if len(flops) != stitched:
        fail(f"the netlist has {len(flops)} flops, the chains {stitched}")
    asynchronous = [(index, flop) for index, chain in enumerate(chains) for flop in chain["flops"]
                    if netlist.cell(flop).startswith("DFFASRHQN")]
    if not any("_reset.stage" in flop for _, flop in asynchronous):
        fail("no reset synchroniser flop is in a chain")
    print(f"scan_sim: {len(chains)} chains, {stitched} flops, order and ends as reported")
    for index in sorted({index for index, _ in asynchronous}):
        names = [flop.split("$")[0] for chain, flop in asynchronous if chain == index]
        print(f"scan_sim: chain {index} holds asynchronous-reset flops {' '.join(names)}")

    # Shift simulation
    chain_file = work / "chains.txt"
    chain_file.write_text("".join(f"{index} {len(chain['flops'])} {inversions[index]}\n"
                                  for index, chain in enumerate(chains)))
    sources = [ROOT / "tests/scan_tb.sv", netlist_path.resolve()] + cell_models(netlist, work)
    image = work / "scan_tb.vvp"
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image)] + [str(path) for path in sources],
        work / "compile.log", 600)
    output = run(["vvp", "-n", str(image), f"+chains={chain_file}"], work / "sim.log", args.timeout)
    lines = [line for line in output.splitlines() if line.startswith(("chain", "SCAN"))]
    print("\n".join(lines))
    passed = [line for line in lines if line.startswith("chain") and line.count(" ok") == 3]
    if len(passed) != CHAINS or not lines or not lines[-1].startswith("SCAN PASS"):
        fail(f"{CHAINS - len(passed)} chains did not shift every pattern, see {work / 'sim.log'}")
    print("scan_sim: PASS")


main()
