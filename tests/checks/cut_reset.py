# python3 tests/checks/cut_reset.py GOOD.v BAD.v --flop NAME --reset PIN --active high|low
# writes a copy of a gate netlist in which the reset input of the logic in
# front of one flop is tied to its inactive level, so that the flop is no
# longer reset; PIN names the instance pin whose net carries the reset
# (for example rst_q_reg.QN), and --active gives that net's polarity

import argparse
import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def read_netlist(path):
    with open(path) as file:
        lines = file.read().split("\n")
    instances = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
            current = {"master": match.group(1), "pins": {}}
            instances[match.group(2).strip()] = current
            continue
        if current is not None:
            match = PIN.match(line)
            if match:
                current["pins"][match.group(1)] = (match.group(2).strip(), number)
            elif line.strip() == ");":
                current = None
    return lines, instances


def is_flop(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "hru_lane"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--flop", required=True, help="instance name of the flop, without escape")
    parser.add_argument("--reset", required=True, help="INSTANCE.PIN whose net carries the reset")
    parser.add_argument("--active", required=True, choices=("high", "low"))
    args = parser.parse_args()
    lines, instances = read_netlist(args.good)
    plain = {name.lstrip("\\"): name for name in instances}

    # reset nets, with their polarity, through buffers and inverters
    instance_name, _, pin = args.reset.rpartition(".")
    if instance_name not in plain or pin not in instances[plain[instance_name]]["pins"]:
        sys.exit("no pin %s in %s" % (args.reset, args.good))
    root = instances[plain[instance_name]]["pins"][pin][0]
    readers = {}
    drivers = {}
    for name, instance in instances.items():
        for pin_name, (net, _) in instance["pins"].items():
            if pin_name in OUTPUT_PINS:
                drivers[net] = name
            else:
                readers.setdefault(net, []).append(name)
    active_high = {root: args.active == "high"}
    queue = deque([root])
    while queue:
        net = queue.popleft()
        for name in readers.get(net, []):
            instance = instances[name]
            if not instance["master"].startswith(("BUF", "HB", "INV")) or "Y" not in instance["pins"]:
                continue
            output = instance["pins"]["Y"][0]
            if output not in active_high:
                active_high[output] = active_high[net] != instance["master"].startswith("INV")
                queue.append(output)

    # nearest reset input in front of the flop
    if args.flop not in plain or "D" not in instances[plain[args.flop]]["pins"]:
        sys.exit("no flop %s in %s" % (args.flop, args.good))
    queue = deque([instances[plain[args.flop]]["pins"]["D"][0]])
    seen = set()
    cut = None
    while queue and cut is None:
        net = queue.popleft()
        driver = drivers.get(net)
        if net in seen or driver is None or is_flop(instances[driver]["master"]):
            continue
        seen.add(net)
        for pin_name, (input_net, number) in sorted(instances[driver]["pins"].items()):
            if pin_name in OUTPUT_PINS:
                continue
            if input_net in active_high:
                cut = (driver, pin_name, input_net, number)
                break
            queue.append(input_net)
    if cut is None:
        sys.exit("no reset input in front of %s" % args.flop)

    driver, pin_name, net, number = cut
    level = "1'b0" if active_high[net] else "1'b1"
    lines[number] = lines[number].replace("(%s)" % net if not net.startswith("\\") else "(%s )" % net,
                                          "(%s)" % level, 1)
    if level not in lines[number]:
        sys.exit("could not rewrite line %d: %s" % (number + 1, lines[number]))
    with open(args.bad, "w") as file:
        file.write("\n".join(lines))
    print("cut %s.%s (net %s) to %s in front of %s" % (driver.lstrip("\\"), pin_name, net, level, args.flop))


main()
