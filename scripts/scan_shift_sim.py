#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests/xprop"))
import kit_cells  # noqa: E402

CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 14 + ["ring_clk"] * 2
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
MACRO_OUTPUTS = {"fakeram7_64x256": {"rd_out"}}


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise SystemExit(f"scan: module {top} not found in {path}")
        self.ports = {}       # name: (direction, width)
        self.instances = {}   # name: (master, {pin: net or None})
        self.alias = {}
        statements = self.statements(body.group(1))
        for tokens in statements[1:]:
            self.statement(tokens)

    @staticmethod
    def statements(text):
        result, current = [], []
        for token in TOKEN.findall(text):
            if token == ";":
                result.append(current)
                current = []
            else:
                current.append(token)
        return result

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net(self, tokens):
        if len(tokens) == 1:
            return self.find(self.name(tokens[0]))
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return self.find(f"{self.name(tokens[0])}[{tokens[2]}]")
        return None

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width, names = 1, tokens[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[self.name(name)] = (head, width)
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            equals = tokens.index("=")
            left, right = self.net(tokens[1:equals]), self.net(tokens[equals + 1:])
            if left and right and left != right:
                self.alias[left] = right
        elif len(tokens) > 2:
            master, instance = head, self.name(tokens[1])
            pins = {}
            position = 2
            while position < len(tokens):
                if tokens[position] == "." and position + 2 < len(tokens):
                    pin = tokens[position + 1]
                    depth, end = 0, position + 2
                    while end < len(tokens):
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = tokens[position + 3:end]
                    position = end + 1
                else:
                    position += 1
            self.instances[instance] = (master, pins)

    def resolve(self):
        for instance, (master, pins) in self.instances.items():
            for pin, tokens in pins.items():
                pins[pin] = self.net(tokens) if tokens else None


# TRACE
class Tracer:
    def __init__(self, netlist, outputs_of):
        self.netlist = netlist
        self.driver = {}
        for instance, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net and pin in outputs_of(master):
                    self.driver[net] = (instance, pin)
        for port, (direction, width) in netlist.ports.items():
            if direction == "input":
                for bit in self.bits(port, width):
                    self.driver[netlist.find(bit)] = ("port", bit)

    @staticmethod
    def bits(port, width):
        return [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]

    # Back through buffers and inverters to a flop, a clock gate or a port.
    def source(self, net):
        inversions = 0
        for _ in range(64):
            if net is None or net not in self.driver:
                return None, None, inversions
            instance, pin = self.driver[net]
            if instance == "port":
                return "port", pin, inversions
            master, pins = self.netlist.instances[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = pins.get("A")
                continue
            return instance, pin, inversions
        return None, None, inversions

    def clock(self, instance):
        net = self.netlist.instances[instance][1].get("CLK")
        for _ in range(16):
            source, pin, _ = self.source(net)
            if source == "port":
                return pin
            if source is None or not CLOCK_GATE.match(self.netlist.instances[source][0]):
                return None
            net = self.netlist.instances[source][1].get("CLK")
        return None

    def chain(self, index, width):
        """(flops from scan_in to scan_out, inversions, clocks, problem)"""
        out_port = f"scan_out[{index}]" if width > 1 else "scan_out"
        in_port = f"scan_in[{index}]" if width > 1 else "scan_in"
        flops, inversions, clocks, seen = [], 0, set(), set()
        net = self.netlist.find(out_port)
        while True:
            source, pin, flips = self.source(net)
            inversions += flips
            if source == "port":
                if pin != in_port:
                    return flops, inversions, clocks, f"reaches {pin} in place of {in_port}"
                break
            if source is None:
                where = flops[-1] + "/SI" if flops else out_port
                return flops, inversions, clocks, f"{where} has no driver that traces"
            master = self.netlist.instances[source][0]
            if not SCAN_FLOP.match(master) or pin != "QN":
                where = flops[-1] + "/SI" if flops else out_port
                return flops, inversions, clocks, f"{where} is driven by {source}/{pin} ({master})"
            if source in seen:
                return flops, inversions, clocks, f"loops at {source}"
            seen.add(source)
            flops.append(source)
            inversions += 1
            clocks.add(self.clock(source))
            net = self.netlist.instances[source][1].get("SI")
        return flops, inversions, clocks, None


# MODELS
# Sequential cells are modelled here rather than taken from the kit, with a
# small clock-to-output delay. In zero-delay gate simulation a flop behind a
# shallower clock branch otherwise updates before its neighbour samples, and
# the chain loses bits.
SEQUENTIAL = [
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;",
     "always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;",
     "always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    (r"DFFHQNx\d", "QN, D, CLK", "input D, CLK; output reg QN;",
     "always @(posedge CLK) QN <= #0.01 ~D;"),
    (r"DFFLQNx\d", "QN, D, CLK", "input D, CLK; output reg QN;",
     "always @(negedge CLK) QN <= #0.01 ~D;"),
    (r"DFFHQx\d", "Q, D, CLK", "input D, CLK; output reg Q;",
     "always @(posedge CLK) Q <= #0.01 D;"),
    (r"DFFLQx\d", "Q, D, CLK", "input D, CLK; output reg Q;",
     "always @(negedge CLK) Q <= #0.01 D;"),
    (r"DFFASRHQNx\d", "QN, D, RESETN, SETN, CLK", "input D, RESETN, SETN, CLK; output reg QN;",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= #0.01 1'b0; else if (!RESETN) QN <= #0.01 1'b1; else QN <= #0.01 ~D;"),
    (r"DHLx\d", "Q, D, CLK", "input D, CLK; output reg Q;", "always @* if (CLK) Q <= #0.01 D;"),
    (r"DLLx\d", "Q, D, CLK", "input D, CLK; output reg Q;", "always @* if (!CLK) Q <= #0.01 D;"),
    (r"ICGx\w+", "GCLK, ENA, SE, CLK", "input ENA, SE, CLK; output GCLK; reg open;",
     "always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
]


def sequential_model(master):
    family = master.split("_ASAP7_75t_")[0]
    for pattern, ports, declarations, body in SEQUENTIAL:
        if re.fullmatch(pattern, family):
            return f"module {master} ({ports});\n  {declarations}\n  {body}\nendmodule\n"
    return None


def write_models(netlist, work):
    used = {master for master, _ in netlist.instances.values()}
    own, kit = [], set()
    for master in sorted(used):
        model = sequential_model(master)
        if model:
            own.append(model)
        elif "_ASAP7_75t_" in master:
            kit.add(master)
    (work / "sequential_cells.v").write_text("`timescale 1ns/1ps\n" + "".join(own))
    names = [name for name in kit_cells.KIT_MODELS if "_SEQ_" not in name]
    folder = kit_cells.model_folder(names)
    modules = kit_cells.kit_modules(folder, names)
    kit_cells.write_flavour_shells(kit, modules, work / "flavour_shells.v")
    files = [work / "sequential_cells.v", work / "flavour_shells.v"]
    return files + [folder / name for name in names], modules


def write_setup(netlist, top, lengths, flips, width, work):
    lines = [f"localparam int CHAINS = {width};",
             "logic [CHAINS-1:0] scan_in;",
             "wire [CHAINS-1:0] scan_out;",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {i}: return {lengths[i]};" for i in range(width)]
    lines += ["    default: return 0;", "  endcase", "endfunction",
              "function automatic logic chain_flip(input int chain);",
              "  case (chain)"]
    lines += [f"    {i}: return 1'b{flips[i]};" for i in range(width)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "clk": "shift_clock", "ring_clk": "shift_clock", "scan_in": "scan_in"}
    connections = []
    for port, (direction, port_width) in netlist.ports.items():
        if direction == "input":
            tied = f"{port_width}'b0"
            connections.append(f"  .{port}({held.get(port, tied)})")
        elif port == "scan_out":
            connections.append("  .scan_out(scan_out)")
    lines.append(f"{top} dut (\n" + ",\n".join(connections) + "\n);")
    (work / "scan_setup.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ibecc")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            print(f"scan: FAIL: {tool} is not installed")
            return 1
    if not Path(args.netlist).is_file():
        print(f"scan: FAIL: no netlist {args.netlist}")
        return 1
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    netlist = Netlist(args.netlist, args.top)
    netlist.resolve()
    models, modules = write_models(netlist, work)
    problems = []

    # CHAINS
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        print("scan: FAIL: the netlist has no scan_in or scan_out port")
        return 1
    width = netlist.ports["scan_in"][1]
    if netlist.ports["scan_out"][1] != width:
        problems.append(f"scan_in has {width} bits and scan_out {netlist.ports['scan_out'][1]}")
    if width < CHAINS:
        problems.append(f"{width} chains, fewer than {CHAINS}")

    def outputs_of(master):
        if master in MACRO_OUTPUTS:
            return MACRO_OUTPUTS[master]
        model = sequential_model(master)
        if model:
            return {"QN", "Q", "GCLK"}
        twin = re.sub(r"_(L|SL)$", "_R", master)
        return {port for port, direction in modules.get(twin, []) if direction == "output"}

    tracer = Tracer(netlist, outputs_of)
    lengths, flips = [0] * width, [0] * width
    on_chains = 0
    for index in range(width):
        flops, inversions, clocks, problem = tracer.chain(index, width)
        expected = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else None
        clock_text = ",".join(sorted(str(clock) for clock in clocks)) or "-"
        if problem is None and not flops:
            problem = "holds no flop"
        if problem is None and len(clocks) > 1:
            problem = f"mixes clocks {clock_text}"
        if problem is None and None in clocks:
            problem = "has a flop whose clock does not trace to a port"
        if problem is None and expected and clocks != {expected}:
            problem = f"runs on {clock_text} in place of {expected}"
        print(f"scan: chain {index:2d} on {clock_text:<9} {len(flops):5d} flops, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}"
              f"{': BROKEN, ' + problem if problem else ''}")
        if problem:
            problems.append(f"chain {index} {problem}")
        else:
            lengths[index], flips[index] = len(flops), inversions % 2
            on_chains += len(flops)
    scan_flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    print(f"scan: {on_chains} of {scan_flops} scan flops on traced chains")

    # SIMULATE
    write_setup(netlist, args.top, lengths, flips, width, work)
    bench = ROOT / "tests/scan/scan_bench.sv"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_bench", "-I", str(work),
               str(bench), args.netlist, str(ROOT / "models/fakeram7_64x256.sv"), *map(str, models)]
    with open(compile_log, "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    if not compiled:
        errors = [line for line in compile_log.read_text().splitlines() if "sorry:" not in line]
        print("\n".join(errors[:20]))
        problems.append(f"compile error (see {compile_log})")
    else:
        try:
            run = subprocess.run(["vvp", "-n", str(work / "scan.vvp")], capture_output=True, text=True,
                                 timeout=args.timeout)
            (work / "sim.log").write_text(run.stdout + run.stderr)
            for line in run.stdout.splitlines():
                if line.startswith("SCAN"):
                    print(f"scan: simulation {line[5:]}")
            if run.returncode != 0:
                problems.append(f"simulation exited with status {run.returncode}")
            elif "SCAN END" not in run.stdout:
                problems.append("simulation did not reach its end")
            elif "SCAN PASS" not in run.stdout:
                problems.append("shifted patterns did not arrive intact")
        except subprocess.TimeoutExpired:
            problems.append(f"simulation timed out after {args.timeout} s")

    for problem in problems:
        print(f"scan: FAIL: {problem}")
    if not problems:
        print(f"scan: PASS, {width} chains shift intact")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
