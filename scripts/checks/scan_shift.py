#!/usr/bin/env python3
# python3 scripts/checks/scan_shift.py --level hru_lane --netlist LANE.v --chains build/hru_lane/reports/scan_chains.txt
# python3 scripts/checks/scan_shift.py --level hru --netlist TOP.v --chains build/hru/reports/scan_chains.txt \
#   --lane-netlist LANE.v --lane-chains build/hru_lane/reports/scan_chains.txt

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SHIFT_PERIOD_NS = 10
PATTERN_MARGIN = 64

# chains of each level, as scan port bits by clock domain
LEVELS = {
    "hru_lane": {"module": "hru_lane", "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk"}},
    "hru": {"module": "hru", "chains": {16: "clk", 17: "clk", 18: "clk", 19: "clk", 20: "ring_clk"},
            "lanes": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "lane_level": "hru_lane"},
}
ACTIVE_INPUTS = {"scan_en": 1, "test_mode": 1}


class CheckError(Exception):
    pass


class Chain:
    def __init__(self, name, scan_in, scan_out, domain, flops):
        self.name = name
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.domain = domain
        self.flops = flops

    @property
    def length(self):
        return len(self.flops)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError("%s %s is missing" % (what, path))
    with open(path) as file:
        return file.read()


def port_bit(text, path, number):
    match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", text)
    if not match:
        raise CheckError("%s:%d: %s is not a scan port bit" % (path, number, text))
    return match.group(1), int(match.group(2))


def read_chains(path, level):
    lines = read_text(path, "chain report").splitlines()
    if not lines or lines[0].split() != ["level", level]:
        raise CheckError("%s: first line must be 'level %s'" % (path, level))
    chains = []
    header = re.compile(r"chain (\d+) in (\S+) out (\S+) domain (\S+) length (\d+) wire_um [\d.]+")
    for number, line in enumerate(lines[1:], start=2):
        match = header.fullmatch(line)
        if match:
            index, scan_in, scan_out, domain, length = match.groups()
            in_kind, in_bit = port_bit(scan_in, path, number)
            out_kind, out_bit = port_bit(scan_out, path, number)
            if in_kind != "scan_in" or out_kind != "scan_out" or in_bit != int(index):
                raise CheckError("%s:%d: chain %s runs from %s to %s" % (path, number, index, scan_in, scan_out))
            chains.append((Chain("chain %s" % index, in_bit, out_bit, domain, []), int(length), number))
        elif line.startswith("  ") and line.strip() and " " not in line.strip() and chains:
            chains[-1][0].flops.append(line.strip())
        else:
            raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
    for chain, length, number in chains:
        if chain.length != length:
            raise CheckError("%s:%d: %s gives length %d but lists %d flops"
                             % (path, number, chain.name, length, chain.length))
    return [chain for chain, _, _ in chains]


def module_text(text, name, path):
    match = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(name), text, re.S | re.M)
    if not match:
        raise CheckError("%s has no module %s" % (path, name))
    return match.group(1)


def read_ports(body):
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name.lstrip("\\")] = (direction, width)
    return ports


def read_instances(body):
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name.lstrip("\\")] = cell
    return instances


def check_chains(chains, level, ports, instances, path):
    """Chains against the plan of the level and against the netlist."""
    plan = LEVELS[level]["chains"]
    found = {chain.scan_in: chain for chain in chains}
    if sorted(found) != sorted(plan) or len(found) != len(chains):
        raise CheckError("%s: chains on scan_in bits %s, expected %s"
                         % (path, sorted(chain.scan_in for chain in chains), sorted(plan)))
    for chain in chains:
        if chain.domain != plan[chain.scan_in]:
            raise CheckError("%s: %s is on %s, expected %s" % (path, chain.name, chain.domain, plan[chain.scan_in]))
        for port, bit, direction in (("scan_in", chain.scan_in, "input"), ("scan_out", chain.scan_out, "output")):
            if port not in ports or ports[port][0] != direction or bit >= ports[port][1]:
                raise CheckError("%s: %s uses %s[%d], which the netlist does not have as an %s"
                                 % (path, chain.name, port, bit, direction))
        if ports.get(chain.domain, ("", 0))[0] != "input":
            raise CheckError("%s: %s is on %s, which is not an input of the netlist" % (path, chain.name, chain.domain))
    outputs = [chain.scan_out for chain in chains]
    if len(set(outputs)) != len(outputs):
        raise CheckError("%s: two chains end on one scan_out bit" % path)
    scan_flops = {name for name, cell in instances.items() if cell.startswith("SDF")}
    listed = [flop for chain in chains for flop in chain.flops]
    unknown = [flop for flop in listed if flop not in scan_flops]
    if unknown:
        raise CheckError("%s: %d listed flops are not scan flops of the netlist, first %s"
                         % (path, len(unknown), unknown[0]))
    if len(set(listed)) != len(listed):
        raise CheckError("%s: a flop is listed twice" % path)
    missing = sorted(scan_flops - set(listed))
    if missing:
        raise CheckError("%s: %d scan flops of the netlist are in no chain, first %s" % (path, len(missing), missing[0]))


def kit_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def sequential_models(cells):
    """The kit's sequential views, with its flops replaced.

    The kit's flops update in the active region, so a flop behind a longer
    clock path (a clock gate or buffer) could take its neighbour's new value in
    zero-delay simulation. The replacements update in the nonblocking region.
    Every other sequential cell comes from the kit as it is.
    """
    kit = read_text(os.path.join(CELL_DIR, SEQUENTIAL_MODELS), "cell model")
    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r"^module\s+(\w+).*?^endmodule", kit, re.S | re.M)}
    lines = ["`timescale 1ns/10ps"]
    for cell in sorted(cells):
        if re.fullmatch(r"SDFHx\d_ASAP7_75t_R", cell):
            lines.append("module %s (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                         "  always @(posedge CLK) QN <= SE ? ~SI : ~D;\nendmodule" % cell)
        elif re.fullmatch(r"DFFHQNx\d_ASAP7_75t_R", cell):
            lines.append("module %s (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                         "  always @(posedge CLK) QN <= ~D;\nendmodule" % cell)
        elif cell in bodies:
            lines.append(bodies[cell])
    return "\n\n".join(lines) + "\n"


SRAM_MODEL = """module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  reg [63:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
"""


def testbench(module, ports, clocks, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out") or name in clocks:
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "input":
            connections.append("    .%s(%d'd%d)" % (name, width, ACTIVE_INPUTS.get(name, 0)))
    width_in = ports["scan_in"][1]
    width_out = ports["scan_out"][1]
    clock_decl = "\n".join("  reg %s = 1'b0;" % clock for clock in clocks)
    rise = " ".join("%s = 1'b1;" % clock for clock in clocks)
    fall = " ".join("%s = 1'b0;" % clock for clock in clocks)
    return """`timescale 1ns/1ps
module scan_shift_tb;
%s
  reg [%d:0] scan_in;
  wire [%d:0] scan_out;
  reg [%d:0] stimulus [0:%d];
  integer cycle;
  integer response;

  %s dut (
%s
  );

  // scan_out is sampled at the falling edge, half a period after the shift
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin
      #%g %s
      #%g %s
      $fwrite(response, "%%b\\n", scan_out);
      if (cycle + 1 < %d)
        scan_in = stimulus[cycle + 1];
    end
    $fclose(response);
    $finish;
  end
endmodule
""" % (clock_decl, width_in - 1, width_out - 1, width_in - 1, cycles - 1, module, ",\n".join(connections),
       cycles, SHIFT_PERIOD_NS / 2, rise, SHIFT_PERIOD_NS / 2, fall, cycles)


def rename_vt(text):
    # the kit's simulation views are RVT only, and the flavours share a function
    return re.sub(r"\b(\w+?)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)


def run(command, log, timeout, what, folder=None):
    start = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
    except FileNotFoundError:
        raise CheckError("%s: %s is not installed" % (what, command[0]))
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log: %s)" % (what, timeout, log))
    if result.returncode != 0:
        with open(log) as file:
            tail = file.read().splitlines()[-15:]
        raise CheckError("%s failed with exit %d (log: %s)\n%s" % (what, result.returncode, log, "\n".join(tail)))
    return time.time() - start


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's gate netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--work", help="run folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400, help="simulation limit in seconds")
    args = parser.parse_args()

    level = LEVELS[args.level]
    work = args.work or os.path.join("build", "scan_shift", args.level)

    # netlists and chain reports
    netlists = [(args.level, args.netlist, args.chains)]
    if "lanes" in level:
        if not args.lane_netlist or not args.lane_chains:
            raise CheckError("level %s needs --lane-netlist and --lane-chains" % args.level)
        netlists.append((level["lane_level"], args.lane_netlist, args.lane_chains))
    texts = {}
    chains_by_level = {}
    cells = set()
    top_ports = None
    for name, netlist, report in netlists:
        text = rename_vt(read_text(netlist, "netlist"))
        body = module_text(text, LEVELS[name]["module"], netlist)
        ports = read_ports(body)
        instances = read_instances(body)
        chains = read_chains(report, name)
        check_chains(chains, name, ports, instances, report)
        texts[name] = text
        chains_by_level[name] = chains
        cells |= set(instances.values())
        if name == args.level:
            top_ports = ports
            top_instances = instances

    # chains seen from the level's own ports
    chains = list(chains_by_level[args.level])
    if "lanes" in level:
        lane_chains = chains_by_level[level["lane_level"]]
        width = len(lane_chains)
        for lane_index, lane in enumerate(level["lanes"]):
            if top_instances.get(lane) != LEVELS[level["lane_level"]]["module"]:
                raise CheckError("%s has no lane instance %s" % (args.netlist, lane))
            for chain in lane_chains:
                chains.append(Chain("%s chain %d" % (lane, chain.scan_in), chain.scan_in + width * lane_index,
                                    chain.scan_out + width * lane_index, chain.domain, chain.flops))
        cells.discard(LEVELS[level["lane_level"]]["module"])
    used = sorted({chain.scan_in for chain in chains})
    if used != list(range(top_ports["scan_in"][1])):
        raise CheckError("chains start on scan_in bits %s, but the netlist has %d" % (used, top_ports["scan_in"][1]))
    chains.sort(key=lambda chain: chain.scan_in)

    # cell views
    kit_text = {name: read_text(os.path.join(CELL_DIR, name), "cell model") for name in KIT_MODELS}
    known = set().union(*(kit_modules(text) for text in kit_text.values()))
    sequential = sequential_models(cells - known)
    known |= kit_modules(sequential) | {"fakeram_256x64"}
    missing = sorted(cells - known)
    if missing:
        raise CheckError("no simulation view for cells %s" % " ".join(missing))

    # harness
    os.makedirs(work, exist_ok=True)
    clocks = sorted({chain.domain for chain in chains_by_level[args.level]})
    length = max(chain.length for chain in chains)
    pattern = length + PATTERN_MARGIN
    cycles = pattern + length - 1
    generator = random.Random(args.seed)
    width_in = top_ports["scan_in"][1]
    stimulus = [[generator.getrandbits(1) for _ in range(width_in)] for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as file:
        for row in stimulus:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    sources = []
    for name, text in texts.items():
        path = os.path.join(work, "%s.v" % name)
        with open(path, "w") as file:
            file.write(text)
        sources.append(path)
    for name, text in (("sequential_cells.v", sequential), ("fakeram_256x64.v", SRAM_MODEL),
                       ("scan_shift_tb.v", testbench(LEVELS[args.level]["module"], top_ports, clocks, cycles))):
        with open(os.path.join(work, name), "w") as file:
            file.write(text)
        sources.append(os.path.join(work, name))
    sources += [os.path.join(CELL_DIR, name) for name in KIT_MODELS]
    response_path = os.path.join(work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)

    # simulation
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("iverilog and vvp must be on PATH")
    compile_time = run(["iverilog", "-g2012", "-o", os.path.join(work, "scan_shift.vvp"), "-s", "scan_shift_tb"]
                       + sources, os.path.join(work, "compile.log"), 1800, "iverilog")
    simulation_time = run(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "simulate.log"), args.timeout, "vvp",
                          folder=work)

    # comparison
    lines = read_text(response_path, "simulation response").split()
    width_out = top_ports["scan_out"][1]
    if len(lines) != cycles or any(len(line) != width_out for line in lines):
        raise CheckError("%s has %d lines, expected %d of %d bits" % (response_path, len(lines), cycles, width_out))
    failed = 0
    for chain in chains:
        invert = chain.length % 2
        first_cycle = chain.length - 1
        error = None
        for offset in range(pattern):
            cycle = first_cycle + offset
            got = lines[cycle][width_out - 1 - chain.scan_out]
            expected = str(stimulus[offset][chain.scan_in] ^ invert)
            if got != expected:
                error = "first wrong bit at cycle %d (pattern bit %d): expected %s, got %s" % (cycle, offset, expected, got)
                break
        status = "FAIL" if error else "PASS"
        detail = error or "%d bits match, %s" % (pattern, "inverted" if invert else "not inverted")
        print("%s %s scan_in[%d] -> scan_out[%d] on %s, %d flops: %s"
              % (status, chain.name, chain.scan_in, chain.scan_out, chain.domain, chain.length, detail))
        failed += bool(error)
    print("scan shift %s: %d chains, %d cycles of %d ns, compile %.0f s, simulation %.0f s"
          % (args.level, len(chains), cycles, SHIFT_PERIOD_NS, compile_time, simulation_time))
    print("scan_shift: %d passed, %d failed" % (len(chains) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("ERROR scan_shift: %s" % error)
        print("scan_shift: 0 passed, 1 failed")
        sys.exit(2)
