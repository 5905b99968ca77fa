import argparse
import re
import sys

FAULTS = ["open", "skip", "invert", "swap"]
INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
# Spare flip-flops belong to no chain until a fix uses them
SPARE = re.compile(r"^\\?spare_[0-9]+_")


def scan_flops(text):
    flops = []
    for match in INSTANCE.finditer(text):
        if SPARE.match(match.group(2)):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    return flops


def spare_tied(match):
    """A spare flip-flop that no ECO uses has its data input on its group's tie."""
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    return re.match(r"^\\?spare_[0-9]+_tie(lo|hi)_[0-9]+_net$", pins.get("D", "")) is not None


def connect(text, match, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    body = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({net} )", match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


def inject(text, flops, fault):
    if fault == "swap":
        marked = re.sub(r"scan_out\[2\]", "scan_out[@]", text)
        marked = re.sub(r"scan_out\[3\]", "scan_out[2]", marked)
        return marked.replace("scan_out[@]", "scan_out[3]"), "scan_out[2] and scan_out[3] exchanged"

    # A flop in the middle of the netlist whose scan input comes straight
    # from another flop, so that each fault lands inside a chain.
    drivers = {pins.get("Q"): (match, pins) for match, pins in flops if pins.get("Q")}
    linked = [(match, pins) for match, pins in flops if pins.get("SCD") in drivers]
    if not linked:
        raise RuntimeError("no flop takes its scan input straight from another flop")
    match, pins = linked[len(linked) // 2]
    name = match.group(2)
    previous_match, previous = drivers[pins["SCD"]]
    if fault == "open":
        return connect(text, match, "SCD", ""), f"SCD of {name} left open"
    if fault == "skip":
        return (connect(text, match, "SCD", previous["SCD"]),
                f"{previous_match.group(2)} bypassed, {name} takes its scan input")
    inverter = f"wire scan_fault_net;\n sg13g2_inv_1 scan_fault_inverter (.A({pins['SCD']} ), .Y(scan_fault_net));\n"
    text = connect(text, match, "SCD", "scan_fault_net")
    return text[:match.start()] + inverter + text[match.start():], f"inverter put ahead of SCD of {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="netlist that the testbench reads")
    parser.add_argument("--args", required=True, help="file of plusargs for the testbench")
    parser.add_argument("--fault", choices=FAULTS)
    options = parser.parse_args()

    try:
        with open(options.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"SCAN SHIFT FAIL: cannot read the netlist: {error}")
        return 1
    if not re.search(r"^module tucana_desp\b", text, re.M):
        print(f"SCAN SHIFT FAIL: {options.netlist} has no module tucana_desp")
        return 1
    flops = scan_flops(text)
    if not flops:
        print(f"SCAN SHIFT FAIL: {options.netlist} has no scan flops")
        return 1
    spares = [match for match in INSTANCE.finditer(text) if SPARE.match(match.group(2))]
    used = [match.group(2).lstrip("\\") for match in spares if not spare_tied(match)]
    print(f"netlist: {options.netlist}, {len(flops)} scan flops in the chains and {len(spares)} spare scan flops "
          f"outside them, {len(used)} of which carry logic of an ECO{': ' + ', '.join(used) if used else ''}")

    if options.fault:
        try:
            text, change = inject(text, flops, options.fault)
        except RuntimeError as error:
            print(f"SCAN SHIFT FAIL: fault {options.fault} not injected: {error}")
            return 1
        print(f"fault {options.fault}: {change}")

    with open(options.out, "w") as out:
        out.write(text)
    with open(options.args, "w") as args:
        args.write(f"+flops={len(flops)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
