#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARGIN_CYCLES = 64
HALF_PERIOD_NS = 5

CLOCK_PORTS = ("clk", "pclk")
HELD_HIGH_PORTS = ("scan_en", "scan_mode", "rst_n", "presetn")
BUFFER_PREFIXES = ("BUF", "HB", "CKBUF")
INVERTER_PREFIXES = ("INV", "CKINV")
LATCH_PREFIXES = ("DLL", "DHL")
SCAN_FLOP_PREFIX = "SDFH"
FLAVOURS = ("R", "L", "SL")

# the integrated clock gate has no function that read_liberty accepts
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*\d+\s*\])?|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, index, number, symbol = match.groups()
        if escaped is not None:
            yield "\\" + escaped
        elif name is not None:
            yield name + (re.sub(r"\s", "", index) if index else "")
        elif number is not None:
            yield "#" + number
        else:
            yield symbol


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            stream = list(tokens(file.read()))
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.top = None
        statement = []
        for token in stream:
            if token == "endmodule":
                statement = []
            elif token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if self.top is None:
            raise Failure(f"no module in {path}")

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            if self.top is not None:
                raise Failure(f"{self.path} holds more than one module")
            self.top = words[1].lstrip("\\")
        elif head in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0] == "[":
                high, low = int(names[1][1:]), int(names[3][1:])
                width = abs(high - low) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[name] = (head, width)
        elif head in ("wire", "reg", "supply0", "supply1"):
            return
        elif head == "assign":
            if len(words) != 4 or words[2] != "=":
                raise Failure(f"assignment not understood: {' '.join(words)}")
            self.aliases[words[1]] = words[3]
        else:
            self.instance(words)

    def instance(self, words):
        if len(words) < 3 or words[2] != "(":
            raise Failure(f"statement not understood: {' '.join(words[:8])}")
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise Failure(f"{name}: only named connections are read")
            pin = words[position + 1]
            position += 3
            nets = []
            depth = 0
            while depth or words[position] != ")":
                word = words[position]
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                elif word != ",":
                    nets.append(word)
                position += 1
            pins[pin] = nets
            position += 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


def run(command, log, cwd=None):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        with open(log) as file:
            tail = file.read().splitlines()[-15:]
        raise Failure(f"{command[0]} stopped with status {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


def cell_libraries(flavours):
    script = f"source {os.path.join(ROOT, 'flow', 'setup.tcl')}; puts [cell_libs SS {{{' '.join(flavours)}}}]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"cannot list the libraries: {result.stderr.strip()}")
    files = result.stdout.split()
    missing = [path for path in files if not os.path.exists(path)]
    if not files or missing:
        raise Failure(f"libraries missing: {' '.join(missing) or 'none listed'}")
    return files


def model_outputs(paths):
    """Output pins of every model, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            body = match.group(2)
            names = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body)
            outputs[match.group(1)] = set(names)
    return outputs


def build_models(netlist, folder):
    masters = sorted({master for master, _ in netlist.instances.values()})
    flavours = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    unknown = [flavour for flavour in flavours if flavour not in FLAVOURS]
    if unknown:
        raise Failure(f"unknown cell flavours {' '.join(unknown)}")
    cells = os.path.join(folder, "cells.v")
    libraries = cell_libraries(flavours)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries) + f"write_verilog -noattr {cells}\n"
    with open(os.path.join(folder, "cells.ys"), "w") as file:
        file.write(script)
    run(["yosys", "-q", "-s", os.path.join(folder, "cells.ys")], os.path.join(folder, "cells.log"))

    macro_models = sorted(os.path.join(ROOT, "rtl", "sim", name) for name in os.listdir(os.path.join(ROOT, "rtl", "sim")))
    known = model_outputs([cells] + macro_models)
    own = []
    for master in masters:
        if master in known:
            continue
        connected = any(pins for name, (other, pins) in netlist.instances.items() if other == master)
        if master.startswith("ICG"):
            own.append(CLOCK_GATE_MODEL.format(name=master))
        elif not connected:
            own.append(f"module {master} ();\nendmodule\n")
        else:
            raise Failure(f"no model for {master}")
    own_path = os.path.join(folder, "own_cells.v")
    with open(own_path, "w") as file:
        file.write("\n".join(own))
    outputs = model_outputs([cells, own_path] + macro_models)
    return [cells, own_path] + macro_models, outputs, flavours


class Chains:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if pin in outputs.get(master, ()):
                    continue
                for net in nets:
                    self.loads.setdefault(netlist.resolve(net), []).append((name, pin))
        width = netlist.ports["scan_out"][1]
        self.scan_outputs = {netlist.resolve(f"scan_out[{bit}]"): f"scan_out[{bit}]" for bit in range(width)}

    def following(self, net):
        """Scan inputs and scan_out bits reached through buffers, inverters and latches, with the inversions on the way."""
        found = []
        pending = [(self.netlist.resolve(net), 0, 0)]
        seen = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append((self.scan_outputs[net], inversions, latches))
            for name, pin in self.loads.get(net, []):
                master, pins = self.netlist.instances[name]
                if master.startswith(SCAN_FLOP_PREFIX) and pin == "SI":
                    found.append((name, inversions, latches))
                elif master.startswith(BUFFER_PREFIXES) and pin == "A":
                    pending.append((self.netlist.resolve(pins["Y"][0]), inversions, latches))
                elif master.startswith(INVERTER_PREFIXES) and pin == "A":
                    pending.append((self.netlist.resolve(pins["Y"][0]), inversions + 1, latches))
                elif master.startswith(LATCH_PREFIXES) and pin == "D":
                    pending.append((self.netlist.resolve(pins["Q"][0]), inversions, latches + 1))
        return found

    def trace(self, index):
        """Flops, inversion count, latch count and a problem, from scan_in[index]."""
        net = f"scan_in[{index}]"
        flops = []
        visited = set()
        inversions = latches = 0
        while True:
            found = self.following(net)
            if len(found) != 1:
                return flops, inversions, latches, f"after {len(flops)} flops the path reaches {len(found)} scan inputs or ports " \
                    + " ".join(item for item, _, _ in found[:3])
            item, link_inversions, link_latches = found[0]
            inversions += link_inversions
            latches += link_latches
            if item.startswith("scan_out["):
                return flops, inversions, latches, None if item == f"scan_out[{index}]" else f"ends on {item}"
            if item in visited:
                return flops, inversions, latches, f"loops back to {item}"
            visited.add(item)
            flops.append(item)
            inversions += 1
            net = self.netlist.instances[item][1]["QN"][0]


def testbench(netlist, cycles, width):
    connections = []
    for name, (direction, port_width) in sorted(netlist.ports.items()):
        if name == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif name in CLOCK_PORTS:
            connections.append(f".{name}({name})")
        elif name in HELD_HIGH_PORTS:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    ports = ",\n    ".join(connections)
    return f"""module scan_shift_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];
  integer response;

  {netlist.top} dut (
    {ports}
  );

  // scan_out is sampled before each rising edge, so sample t sees the state after edge t-1
  initial begin
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.hex", "w");
    for (int t = 0; t < {cycles}; t++) begin
      scan_in = stimulus[t];
      #{HALF_PERIOD_NS - 1};
      $fdisplay(response, "%b", scan_out);
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #{HALF_PERIOD_NS};
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def simulate(simulator, sources, folder, threads):
    if simulator == "verilator":
        run(["verilator", "--binary", "-j", str(threads), "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
             "-O1", "--Mdir", "obj", "scan_shift_tb.sv"] + sources, os.path.join(folder, "build.log"), cwd=folder)
        run([os.path.join(folder, "obj", "Vscan_shift_tb")], os.path.join(folder, "run.log"), cwd=folder)
    else:
        run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.sv"] + sources,
            os.path.join(folder, "build.log"), cwd=folder)
        run(["vvp", "-n", "scan_shift.vvp"], os.path.join(folder, "run.log"), cwd=folder)


def read_bits(path, width, cycles):
    rows = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line:
                rows.append(line)
    if len(rows) != cycles:
        raise Failure(f"{path} holds {len(rows)} samples, {cycles} expected")
    if any(len(row) != width for row in rows):
        raise Failure(f"{path} holds samples of another width than {width}")
    return [[None if row[-1 - bit] not in "01" else int(row[-1 - bit]) for bit in range(width)] for row in rows]


def fit(inputs, outputs, delay, polarity):
    """True when every output from the delay on equals the input that many cycles before, with the polarity."""
    return all(outputs[t] is not None and outputs[t] == inputs[t - delay] ^ polarity for t in range(delay, len(outputs)))


def seen_fit(inputs, outputs, longest):
    for delay in range(longest + MARGIN_CYCLES // 2):
        for polarity in (0, 1):
            if fit(inputs, outputs, delay, polarity):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL':4}  {name:20} {detail}", flush=True)
        failures += 0 if passed else 1

    try:
        start = time.time()
        folder = os.path.abspath(options.folder)
        os.makedirs(folder, exist_ok=True)
        netlist = Netlist(options.netlist)
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
            raise Failure(f"{netlist.top} has no scan_in or scan_out port")
        width = netlist.ports["scan_in"][1]
        sources, outputs, flavours = build_models(netlist, folder)
        flops = sum(1 for master, _ in netlist.instances.values() if master.startswith(SCAN_FLOP_PREFIX))
        print(f"{netlist.top}: {len(netlist.instances)} instances, {flops} scan flops, {width} chains, "
              f"models from the SS libraries of flavours {' '.join(flavours)}", flush=True)

        chains = Chains(netlist, outputs)
        traced = [chains.trace(index) for index in range(width)]
        covered = len({flop for flops, _, _, _ in traced for flop in flops})
        longest = max(len(flops) for flops, _, _, _ in traced)
        cycles = longest + MARGIN_CYCLES

        random.seed(options.seed)
        stimulus = [random.getrandbits(width) for _ in range(cycles)]
        digits = (width + 3) // 4
        with open(os.path.join(folder, "stimulus.hex"), "w") as file:
            file.write("".join(f"{value:0{digits}x}\n" for value in stimulus))
        with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as file:
            file.write(testbench(netlist, cycles, width))
        sources = [os.path.abspath(options.netlist)] + sources
        simulate(options.simulator, sources, folder, options.threads)
        responses = read_bits(os.path.join(folder, "response.hex"), width, cycles)

        for index, (flops_on_chain, inversions, latches, problem) in enumerate(traced):
            length = len(flops_on_chain)
            inputs = [(value >> index) & 1 for value in stimulus]
            observed = [row[index] for row in responses]
            polarity = inversions % 2
            name = f"chain {index}"
            expected = f"traced {length} flops, {latches} latches, polarity {polarity}"
            if problem:
                item(name, False, f"{expected}, {problem}")
                continue
            if fit(inputs, observed, length, polarity):
                item(name, True, f"{expected}, scan_out[{index}] follows scan_in[{index}] over cycles {length} to {cycles - 1}")
                continue
            seen = seen_fit(inputs, observed, longest)
            item(name, False, f"{expected}, simulation shows "
                 + (f"{seen[0]} cycles, polarity {seen[1]}" if seen else "no delay and polarity that fit"))
        item("coverage", covered == flops, f"{covered} of {flops} scan flops on the traced chains, {cycles} cycles "
             f"in {options.simulator}, {time.time() - start:.0f} s")
    except Failure as problem:
        item("scan shift", False, str(problem))
    except (OSError, KeyError, IndexError, ValueError) as problem:
        item("scan shift", False, f"{type(problem).__name__}: {problem}")

    print(f"scan_shift: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
