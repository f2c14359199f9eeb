# python3 scripts/checks/four_state_reset.py --level hru_lane --netlist build/hru_lane/1_synth.v
# python3 scripts/checks/four_state_reset.py --level hru --netlist build/hru/1_synth.v --lane-netlist build/hru_lane/1_synth.v
# python3 scripts/checks/four_state_reset.py --level hru --rtl

import argparse
import glob
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
SRAM_MODEL = "tb/fakeram_256x64_sim_model.sv"

LEVELS = {
    "hru": {"design": "design.json", "testbench": "tb/hru_four_state_tb.sv"},
    "hru_lane": {"design": "designs/hru_lane.json", "testbench": "tb/hru_lane_four_state_tb.sv"},
}
SIMULATION_SECONDS = 1800


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (log: %s)" % (command[0], timeout, log))
        except FileNotFoundError:
            raise CheckError("%s is not installed" % command[0])
    if result.returncode != 0:
        raise CheckError("%s failed with exit code %d (log: %s)" % (command[0], result.returncode, log))


# kit cell models
# The kit models the RVT cells only. LVT and SLVT cells have the same logic,
# so their models are made from the RVT ones by renaming the modules. The UDP
# definitions are guarded by macros, so each is compiled once. The kit's
# dff.v replaces the UDP flops with flops that cannot hold X, and is skipped.
def cell_models(out_dir):
    sources = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources.append(os.path.join(CELL_MODELS, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        raise CheckError("kit cell models missing under %s" % CELL_MODELS)
    models = list(sources)
    model_dir = os.path.join(out_dir, "models")
    os.makedirs(model_dir, exist_ok=True)
    for vt in ("L", "SL"):
        for source in sources:
            with open(source) as file:
                text = file.read()
            target = os.path.join(model_dir, "%s_%s" % (vt, os.path.basename(source)))
            with open(target, "w") as file:
                file.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_%s" % vt, text))
            models.append(target)
    return models


def design_files(level):
    with open(LEVELS[level]["design"]) as file:
        design = json.load(file)
    if design.get("top") != level:
        raise CheckError("%s describes %s, not %s" % (LEVELS[level]["design"], design.get("top"), level))
    files = design["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError("RTL files missing: %s" % " ".join(missing))
    return files


def liberty(name):
    for path in (os.path.join(LIBERTY, name), os.path.join(LIBERTY, name + ".gz")):
        if os.path.isfile(path):
            return path
    raise CheckError("no %s under %s" % (name, LIBERTY))


# RTL as plain Verilog
# Icarus cannot elaborate several constructs of the RTL (constant functions
# over packed arrays, struct members as array indices, enum assignments), so
# the RTL is elaborated by the synthesis front end without optimization or
# mapping. Registers stay behavioural and start at X as in the RTL.
def elaborate(level, out_dir):
    netlist = os.path.join(out_dir, "%s_rtl.v" % level)
    script = [
        "read_liberty -lib %s" % liberty("asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"),
        "read_liberty -lib %s" % liberty("fakeram_256x64.lib"),
        "read_slang --keep-hierarchy --ignore-assertions --top %s %s" % (level, " ".join(design_files(level))),
        "hierarchy -check -top %s" % level,
        "proc",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "opt_clean",
        "write_verilog -noattr %s" % netlist,
    ]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(out_dir, "elaborate.log"), 600)
    return [netlist]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    source.add_argument("--netlist", help="gate netlist of the level")
    parser.add_argument("--lane-netlist", help="gate netlist that defines hru_lane, for the top")
    parser.add_argument("--cycles", type=int, default=2000, help="cycles of clk checked after reset")
    parser.add_argument("--out", help="folder for run-time files (default build/fourstate/LEVEL_rtl or _gate)")
    args = parser.parse_args()
    out_dir = args.out or os.path.join("build", "fourstate", "%s_%s" % (args.level, "rtl" if args.rtl else "gate"))
    os.makedirs(out_dir, exist_ok=True)
    testbench = LEVELS[args.level]["testbench"]
    try:
        if args.cycles < 1:
            raise CheckError("--cycles must be positive")
        if args.rtl:
            if args.lane_netlist:
                raise CheckError("--lane-netlist goes with --netlist")
            netlists = elaborate(args.level, out_dir)
        else:
            netlists = [args.netlist]
            if args.level == "hru":
                if not args.lane_netlist:
                    raise CheckError("the top's netlist holds hru_lane as a black box, give --lane-netlist")
                netlists.append(args.lane_netlist)
            elif args.lane_netlist:
                raise CheckError("--lane-netlist is for the top only")
            for path in netlists:
                if not os.path.isfile(path):
                    raise CheckError("no netlist at %s" % path)
        for path in (testbench, SRAM_MODEL):
            if not os.path.isfile(path):
                raise CheckError("missing %s" % path)
        image = os.path.join(out_dir, "simulation.vvp")
        compile_command = ["iverilog", "-g2012", "-o", image, "-s", os.path.basename(testbench)[:-3],
                           testbench, SRAM_MODEL] + netlists + cell_models(out_dir)
        run(compile_command, os.path.join(out_dir, "compile.log"), 900)
        simulation_log = os.path.join(out_dir, "simulation.log")
        run(["vvp", "-n", image, "+cycles=%d" % args.cycles], simulation_log, SIMULATION_SECONDS)
        with open(simulation_log) as file:
            lines = file.read().splitlines()
    except CheckError as error:
        print("FOUR-STATE CHECK FAIL: the check could not run: %s" % error)
        sys.exit(2)

    unknowns = [line for line in lines if line.startswith("X ")]
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    for line in unknowns:
        print(line)
    if len(verdicts) != 1:
        print("FOUR-STATE CHECK FAIL: no verdict from the testbench (log: %s)" % simulation_log)
        sys.exit(2)
    print(verdicts[0])
    passed = verdicts[0].startswith("FOUR-STATE PASS") and not unknowns
    names = " ".join(line.split()[1] for line in unknowns)
    print("FOUR-STATE CHECK %s: %s %s%s" % ("PASS" if passed else "FAIL", args.level,
                                            "RTL" if args.rtl else "netlist",
                                            "" if passed else ", unknown outputs: %s" % (names or "none named")))
    sys.exit(0 if passed else 1)


main()
