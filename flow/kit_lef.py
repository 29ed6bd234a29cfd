"""Run-time copy of a kit's LEF whose pins carry the antenna areas that the
layout holds.

The flow, its antenna repairs and sign-off's antenna check read a pin's gate
area from its LEF. Two kinds of pin are wrong there in the kit:

* An antenna cell's pin (the sky130_fd_sc_hd__diode_2 DIODE pin) states an
  ANTENNAGATEAREA as large as its ANTENNADIFFAREA, though the cell's layout
  holds no poly: every diode on a partial net would count as gate area. The
  copy drops that gate area and keeps the diffusion.
* An input pin with no ANTENNAGATEAREA (every input of the kit's SRAM
  macros) would count as no gate at all, so that nothing checks the nets
  into it. The copy gives such a pin 0.06 um2, the gate that the
  specification (Antennas) asks to be assumed.

Every other line is copied as it stands. The script fails unless it changed
at least one pin, so that a kit whose LEF already reads right, or a LEF that
it cannot read, stops the build instead of passing through unchanged.

    python3 flow/kit_lef.py KIT_LEF OUTPUT
"""

import re
import sys

ASSUMED_GATE = 0.06

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
CLASS = re.compile(r"^\s*CLASS\s+(.*?)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
GATE = re.compile(r"^\s*ANTENNAGATEAREA\s")


class LefError(Exception):
    pass


def _pin_block(lines, start):
    """The lines of the pin that starts at lines[start], through its END."""
    name = PIN.match(lines[start]).group(1)
    for index in range(start + 1, len(lines)):
        end = END.match(lines[index])
        if end and end.group(1) == name:
            return lines[start:index + 1]
    raise LefError(f"pin {name} has no END")


def copy(text):
    """The corrected LEF text and a list of (macro, pin, change) for each
    pin changed."""
    lines = text.splitlines(keepends=True)
    out = []
    changes = []
    macro = None
    antenna_cell = False
    index = 0
    while index < len(lines):
        line = lines[index]
        found = MACRO.match(line)
        if found:
            macro = found.group(1)
            antenna_cell = False
        found = CLASS.match(line)
        if found and macro is not None:
            antenna_cell = "ANTENNACELL" in found.group(1).split()
        end = END.match(line)
        if end and end.group(1) == macro:
            macro = None
        if macro is None or not PIN.match(line):
            out.append(line)
            index += 1
            continue
        block = _pin_block(lines, index)
        index += len(block)
        pin = PIN.match(block[0]).group(1)
        direction = [DIRECTION.match(entry).group(1) for entry in block if DIRECTION.match(entry)]
        if len(direction) > 1:
            raise LefError(f"{macro}/{pin} has {len(direction)} DIRECTION statements")
        gates = [entry for entry in block if GATE.match(entry)]
        if antenna_cell and gates:
            block = [entry for entry in block if not GATE.match(entry)]
            changes.append((macro, pin, "gate area dropped"))
        elif not antenna_cell and direction == ["INPUT"] and not gates:
            at = next(position for position, entry in enumerate(block) if DIRECTION.match(entry))
            indent = re.match(r"^(\s*)", block[at]).group(1)
            block = block[:at + 1] + [f"{indent}ANTENNAGATEAREA {ASSUMED_GATE} ;\n"] + block[at + 1:]
            changes.append((macro, pin, f"gate area {ASSUMED_GATE} given"))
        out.extend(block)
    if macro is not None:
        raise LefError(f"macro {macro} has no END")
    return "".join(out), changes


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    with open(argv[1]) as source:
        text = source.read()
    try:
        corrected, changes = copy(text)
    except LefError as error:
        print(f"kit_lef: {argv[1]}: {error}", file=sys.stderr)
        return 1
    if not changes:
        print(f"kit_lef: {argv[1]}: no pin needed a change", file=sys.stderr)
        return 1
    with open(argv[2], "w") as target:
        target.write(corrected)
    kinds = {}
    for _, _, change in changes:
        kinds[change] = kinds.get(change, 0) + 1
    summary = ", ".join(f"{count} pins {change}" for change, count in sorted(kinds.items()))
    print(f"kit_lef: {argv[2]}: {summary}")
    for macro, pin, change in changes[:5]:
        print(f"kit_lef:   {macro}/{pin}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
