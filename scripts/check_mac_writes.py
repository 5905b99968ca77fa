#!/usr/bin/env python3
"""MAC write targets of the loop-engine microcode.

The sequencer writes a MAC result into register file entry {chain, dst},
where dst is the destination of a mac() operation in the static microcode.
This check lists those destinations and fails if any of them is one that the
microcode must never write from the MAC (REG_S2, entries 14 and 30). It
stands in for the sign-off's mutant proof that the register file's MAC write
data into entry 30 changes no output, which that proof does not always decide
within its time limit.

Usage: check_mac_writes.py [--bad]
--bad runs the check on a copy of the microcode whose first MAC operation
writes REG_S2 instead, and passes only if the check fails there.
"""
import re
import sys

PKG = "rtl/tucana_le_pkg.sv"
MICROCODE = "rtl/tucana_microcode.sv"
FORBIDDEN = {"REG_S2"}


def fail(message):
    print(f"MAC WRITES FAIL: {message}")
    return 1


def registers(text):
    regs = {}
    for name, value in re.findall(r"localparam\s+logic\s+\[3:0\]\s+(REG_\w+)\s*=\s*4'd(\d+)\s*;", text):
        regs[name] = int(value)
    return regs


def mac_calls(text):
    """Arguments of every mac(...) operation, without the function itself."""
    calls = []
    for match in re.finditer(r"(?<![\w.])mac\(", text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        if "function" in text[line_start:match.start()]:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"unclosed mac( at offset {match.start()}")
        body = text[match.end():end]
        args, depth, current = [], 0, ""
        for ch in body:
            if ch == "," and depth == 0:
                args.append(current.strip())
                current = ""
                continue
            depth += ch == "("
            depth -= ch == ")"
            current += ch
        args.append(current.strip())
        calls.append(args)
    return calls


def check(microcode_text, pkg_text):
    regs = registers(pkg_text)
    if len(regs) != 16:
        return fail(f"{len(regs)} register names read from {PKG}, not 16")
    try:
        calls = mac_calls(microcode_text)
    except ValueError as error:
        return fail(str(error))
    if not calls:
        return fail(f"no mac() operation found in {MICROCODE}")
    destinations = []
    for args in calls:
        if len(args) != 5:
            return fail(f"mac() with {len(args)} arguments: {args}")
        if args[2] not in regs:
            return fail(f"mac() destination '{args[2]}' is not a register name")
        destinations.append(args[2])
    written = sorted(set(destinations), key=lambda name: regs[name])
    listing = ", ".join(f"{name} ({regs[name]})" for name in written)
    bad = sorted(set(destinations) & FORBIDDEN)
    if bad:
        return fail(f"{len(calls)} MAC operations write {listing}, among them {', '.join(bad)}")
    print(f"MAC WRITES PASS: {len(calls)} MAC operations write only {listing}; "
          f"{', '.join(sorted(FORBIDDEN))} (entries {', '.join(str(c * 16 + regs[n]) for n in sorted(FORBIDDEN) for c in (0, 1))}) never")
    return 0


def main():
    microcode_text = open(MICROCODE).read()
    pkg_text = open(PKG).read()
    if len(sys.argv) > 1 and sys.argv[1] == "--bad":
        calls = mac_calls(microcode_text)
        if not calls:
            print("MAC WRITES BAD FAIL: no mac() operation to change")
            return 1
        first = calls[0]
        bad_call = f"mac({first[0]}, {first[1]}, REG_S2, {first[3]}, {first[4]})"
        pattern = re.compile(r"mac\(\s*" + r",\s*".join(re.escape(a) for a in first) + r"\s*\)")
        bad_text, count = pattern.subn(bad_call, microcode_text, count=1)
        if count != 1:
            print("MAC WRITES BAD FAIL: the first mac() operation could not be changed")
            return 1
        if check(bad_text, pkg_text) == 0:
            print("MAC WRITES BAD FAIL: the check passed on a MAC write to REG_S2")
            return 1
        print("MAC WRITES BAD PASS: the check failed on a MAC write to REG_S2")
        return 0
    if len(sys.argv) > 1:
        print(__doc__)
        return 2
    return check(microcode_text, pkg_text)


if __name__ == "__main__":
    sys.exit(main())
