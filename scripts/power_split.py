#!/usr/bin/env python3
"""Power of the workload run by kind of instance, and the SRAMs' power by pin.

Reads the power folder of a sign-off run (instances.tsv and the two macro Liberty files) and the
activity that the run annotated. Fails on a missing file, an unparsed line or a macro pin that the
Liberty does not describe.
"""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = ("fakeram_256x64", "fakeregfile_128x64")
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"power split FAIL: {message}")
    sys.exit(1)


def kind_of(name, cell):
    base = name.split("/")[-1]
    if cell.startswith(MACROS):
        return "SRAM macros"
    if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "fill, decap and taps"
    if cell.startswith("TIE"):
        return "tie cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flip-flops"
    if base.startswith("clkload"):
        return "clock dummy loads"
    if base.startswith("delaybuf"):
        return "clock delay buffers"
    if re.match(r"(clkbuf|clkinv|cts)", base):
        return "clock buffers"
    if base.startswith("hold"):
        return "hold buffers"
    if re.match(r"(place|wire|input|output|load_slew|split|rebuffer|max_cap|max_length|eco)\d", base):
        return "repair buffers"
    return "logic cells"


# pin energies of a macro, in pJ per transition: the mean of its rise and fall power values
def pin_energy(lib_path):
    values = defaultdict(list)
    pin = None
    pin_depth = 0
    depth = 0
    in_power = False
    for line in Path(lib_path).read_text().splitlines():
        group = re.match(r"\s*(pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if group and pin is None:
            pin = group.group(2)
            pin_depth = depth
        if re.match(r"\s*(rise|fall)_power\s*\(", line):
            in_power = True
        power = re.match(r'\s*values\s*\(\s*"([\d.]+)', line)
        if power and in_power and pin is not None:
            values[pin].append(float(power.group(1)))
            in_power = False
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    return {name: sum(numbers) / len(numbers) for name, numbers in values.items()}


def main():
    if len(sys.argv) != 3:
        fail("usage: power_split.py POWER_FOLDER ACTIVITY_TCL")
    folder = Path(sys.argv[1])
    activity_path = Path(sys.argv[2])
    for path in (folder / "instances.tsv", folder / "macro0.lib", folder / "macro1.lib", activity_path):
        if not path.is_file():
            fail(f"{path} is missing")

    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = {}
    with open(folder / "instances.tsv") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"instances.tsv line {number} has {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"instances.tsv line {number} is not numeric")
            entry = kinds[kind_of(name, cell)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            if cell.startswith(MACROS):
                macros[name] = (cell, internal, switching, leakage, total)
    if len(macros) != 9:
        fail(f"{len(macros)} macros found, 9 expected")

    energies = {"fakeram_256x64": pin_energy(folder / "macro0.lib"),
                "fakeregfile_128x64": pin_energy(folder / "macro1.lib")}
    for cell, table in energies.items():
        if not any(pin.endswith("clk") for pin in table):
            fail(f"no clock pin energy read for {cell}")

    toggles = {}
    duties = {}
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(activity_path) as activity:
        for number, line in enumerate(activity, start=1):
            if line.startswith("foreach"):
                break
            match = line_pattern.match(line.strip())
            if not match:
                fail(f"{activity_path} line {number} is not an activity setting")
            toggles[match.group(1).replace("\\", "")] = float(match.group(2))
            duties[match.group(1).replace("\\", "")] = float(match.group(3))
    if not toggles:
        fail(f"{activity_path} sets no activity")

    print("kind                      instances  internal mW  switching mW  leakage mW  total mW")
    grand = 0.0
    for kind in sorted(kinds, key=lambda name: -kinds[name][4]):
        count, internal, switching, leakage, total = kinds[kind]
        grand += total
        print(f"{kind:24s}  {count:9d}  {internal * 1e3:11.3f}  {switching * 1e3:12.3f}  {leakage * 1e3:10.3f}  {total * 1e3:8.3f}")
    logic = grand - kinds["SRAM macros"][4]
    print(f"{'all instances':24s}  {sum(entry[0] for entry in kinds.values()):9d}  {'':11s}  {'':12s}  {'':10s}  {grand * 1e3:8.3f}")
    print(f"{'all but the nine SRAMs':24s}  {'':9s}  {'':11s}  {'':12s}  {'':10s}  {logic * 1e3:8.3f}")
    print()

    # a clock gated by the pin's own enable pulses only in the cycles that access the macro
    print("SRAM clock pin                     edges per s     mW   enable duty   gated mW")
    sums = defaultdict(float)
    gated_mw = 0.0
    for name in sorted(macros):
        cell, internal, switching, leakage, total = macros[name]
        table = energies[cell]
        clock_mw = 0.0
        for pin, energy in table.items():
            if not pin.endswith("clk"):
                continue
            if f"{name}.{pin}" not in toggles:
                fail(f"no activity for {name}.{pin}")
            rate = toggles[f"{name}.{pin}"]
            power = energy * 1e-12 * rate * 1e3
            clock_mw += power
            enable = f"{name}.{ENABLES[pin]}"
            if enable not in duties:
                fail(f"no activity for {enable}")
            gated_mw += power * duties[enable]
            print(f"{name + '.' + pin:34s}  {rate:11.4g}  {power:6.3f}  {duties[enable]:12.4f}  {power * duties[enable]:9.3f}")
        # the other pins' internal power is what the clock pins leave of the instance's
        pin_mw = internal * 1e3 - clock_mw
        if pin_mw < -0.005 * clock_mw:
            fail(f"{name}: the clock pins alone give {clock_mw:.4f} mW against {internal * 1e3:.4f} mW internal")
        sums["clock pins"] += clock_mw
        sums["data, address and control pins"] += pin_mw
        sums["output nets"] += switching * 1e3
        sums["leakage"] += leakage * 1e3
    print()
    print("SRAM power by pin, nine macros      mW")
    for group in ("clock pins", "data, address and control pins", "output nets", "leakage"):
        print(f"{group:34s}  {sums[group]:6.3f}")
    print(f"{'total from the Liberty models':34s}  {sum(sums.values()):6.3f}")
    print(f"{'clock pins gated by their enables':34s}  {gated_mw:6.3f}")


if __name__ == "__main__":
    main()
