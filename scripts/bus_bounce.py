# Output bus switching estimate
#
# Usage: bus_bounce.py CHIP_TOP.sv [--die 2216] [--bond NH]
#
# The pad ring's IOVDD and IOVSS rails are modelled as two rings of inductance along the pad row's
# centre line, each I/O supply pad as a bond wire and package lead of inductance to an ideal board
# plane, and each switching output as a current ramp into its own pad's node. Every element is an
# inductance, so the node voltages during the ramp follow from the nodal equations with 1/L in place
# of conductance and di/dt in place of current. The figures are estimates: the inductances are
# assumptions, mutual inductance and resistance are left out, and the current ramp is the peak
# slope of a smooth current pulse that moves the load's charge C x V within the Liberty transition
# t, about 1.6 C x V / t^2 for a raised-cosine or Gaussian pulse.
import re
import sys

import numpy as np

# Assumptions
BOND_NH = 2.5            # bond wires and package leads of each supply pad, double bonded
RAMP_SHAPE = 1.6         # peak di/dt of a smooth pulse against C x V / t^2
RING_NH_PER_MM = 0.8     # partial self-inductance of one supply rail of the pad cells
LOAD_PF = 10.0           # board load of each output, from the integration notes

# Pads of the kit's I/O library at 10 pF, input slew 0.1 ns (Liberty)
CORNERS = {
    "slow": {"volts": 3.0, "delay_ns": 4.27, "transition_ns": 3.55},
    "fast": {"volts": 3.6, "delay_ns": 1.84, "transition_ns": 1.61},
}

# Pad ring geometry
PAD_WIDTH = 80.0
CORNER = 180.0
ROW_OFFSET = 140.0
PAD_DEPTH = 180.0


def read_order(path):
    sides = {"west": [], "north": [], "east": [], "south": []}
    side = None
    for line in open(path):
        match = re.search(r"//\s*(West|North|East|South) side pads", line)
        if match:
            side = match.group(1).lower()
            continue
        match = re.match(r"^\s*(?:\(\*[^*]*\*\)\s*)?(sg13g2_IOPad\w+)\s+(u_pad_\w+)", line)
        if side and match:
            sides[side].append((match.group(2), match.group(1)))
        elif side and line.strip() == "":
            side = None
    return sides


def ring_positions(sides, die):
    # Place each side's pads evenly between its corner cells, as place_pads does, and give each pad
    # its distance along the rail from the south-west corner, counter-clockwise round the ring.
    row = die - 2 * (ROW_OFFSET + CORNER)
    centre = ROW_OFFSET + PAD_DEPTH / 2
    side_length = die - 2 * centre
    start = {"south": 0.0, "east": side_length, "north": 2 * side_length, "west": 3 * side_length}
    positions = []
    for side in ("south", "east", "north", "west"):
        pads = sides[side]
        gap = (row - len(pads) * PAD_WIDTH) / (len(pads) + 1)
        # Pads run west to east on south and north and north to south on west and east
        along = list(pads)
        if side in ("east", "north"):
            along = list(reversed(pads))
        for index, (name, master) in enumerate(along):
            offset = ROW_OFFSET + CORNER + gap * (index + 1) + PAD_WIDTH * (index + 0.5) - centre
            positions.append((start[side] + offset, name, master, side, gap))
    positions.sort()
    return positions, 4 * side_length


def solve(positions, perimeter, supply_master, injections):
    # Build the ring's nodal matrix in 1/nH and solve for volts with di/dt in A/ns
    count = len(positions)
    matrix = np.zeros((count, count))
    for index in range(count):
        nxt = (index + 1) % count
        length = (positions[nxt][0] - positions[index][0]) % perimeter
        admittance = 1.0 / (RING_NH_PER_MM * length / 1000.0)
        matrix[index, index] += admittance
        matrix[nxt, nxt] += admittance
        matrix[index, nxt] -= admittance
        matrix[nxt, index] -= admittance
    for index, (_, _, master, _, _) in enumerate(positions):
        if master == supply_master:
            matrix[index, index] += 1.0 / BOND_NH
    source = np.zeros(count)
    names = [item[1] for item in positions]
    for name, rate in injections.items():
        source[names.index(name)] += rate
    volts = np.linalg.solve(matrix, source)
    return dict(zip(names, volts))


def main():
    path = sys.argv[1]
    die = 2216.0
    if "--die" in sys.argv:
        die = float(sys.argv[sys.argv.index("--die") + 1])
    if "--bond" in sys.argv:
        global BOND_NH
        BOND_NH = float(sys.argv[sys.argv.index("--bond") + 1])
    sides = read_order(path)
    positions, perimeter = ring_positions(sides, die)
    bus = [name for _, name, _, _, _ in positions if name.startswith("u_pad_ob_")]
    data = [name for name in bus if name != "u_pad_ob_clk"]
    clock = "u_pad_ob_clk"
    # The read channel's 16 mA outputs rise or fall together at a sector start or a reset, and
    # rd_clk is asynchronous to the bus, so their edges can meet a bus word's
    read = [name for _, name, _, _, _ in positions if name in ("u_pad_rd_gate", "u_pad_rd_acq", "u_pad_rd_sector")]
    place = {name: (pos, side) for pos, name, _, side, _ in positions}

    # Report the supply pads nearest the bus
    print(f"bounce: {path}, die {die:.0f} um, {len(positions)} pads, {BOND_NH:.1f} nH a supply pad")
    for side in ("west", "north", "east", "south"):
        count = len(sides[side])
        gap = (die - 2 * (ROW_OFFSET + CORNER) - count * PAD_WIDTH) / (count + 1)
        print(f"bounce: {side} {count} pads, {gap:.1f} um between pads ({gap + 10:.1f} um between bond pads)")
    for pos, name, master, side, _ in positions:
        if master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            nearest = min(min(abs(pos - place[b][0]), perimeter - abs(pos - place[b][0])) for b in bus)
            print(f"bounce: {name} {side}, {nearest:.0f} um of ring from the nearest bus pad")

    results = {}
    for corner, figures in CORNERS.items():
        rate = RAMP_SHAPE * LOAD_PF * 1e-12 * figures["volts"] / (figures["transition_ns"] * 1e-9) ** 2 * 1e-9
        scale = figures["delay_ns"] / figures["volts"]

        # Every bus output on one rail: the bounce itself
        every = solve(positions, perimeter, "sg13g2_IOPadIOVss", {name: rate for name in bus + read})
        worst_name = max(every, key=lambda name: every[name])
        worst = every[worst_name]

        # Data late: every data output and read output falls, ob_clk rises alone on IOVDD
        falling = solve(positions, perimeter, "sg13g2_IOPadIOVss", {name: rate for name in data + read})
        clock_alone = solve(positions, perimeter, "sg13g2_IOPadIOVdd", {clock: rate})[clock]
        late_name = max(data, key=lambda name: falling[name])
        late = falling[late_name] - clock_alone

        # Clock late: ob_clk, the read outputs and every data output but one rise, that one falls
        # alone
        early = None
        for name in data:
            others = {other: rate for other in bus + read if other != name}
            rising = solve(positions, perimeter, "sg13g2_IOPadIOVdd", others)[clock]
            alone = solve(positions, perimeter, "sg13g2_IOPadIOVss", {name: rate})[name]
            if early is None or rising - alone > early[1]:
                early = (name, rising - alone)

        # Common switching: all seventeen rise, the spread along the side
        common = solve(positions, perimeter, "sg13g2_IOPadIOVdd", {name: rate for name in bus})
        spread = max(abs(common[name] - common[clock]) for name in data)

        results[corner] = (rate, worst, worst_name, late, late_name, early, spread, scale)
        print(f"bounce: {corner}: {rate * 1000:.1f} mA/ns per output, {len(bus)} outputs "
              f"{len(bus) * rate * 1000:.0f} mA/ns")
        print(f"bounce: {corner}: every bus and read output on one rail, worst {worst * 1000:.0f} mV at {worst_name}, "
              f"{every[clock] * 1000:.0f} mV at ob_clk")
        print(f"bounce: {corner}: data late by {late * 1000:.0f} mV at {late_name}, "
              f"edge shift {late * scale:.3f} ns")
        print(f"bounce: {corner}: clock late by {early[1] * 1000:.0f} mV against {early[0]}, "
              f"edge shift {early[1] * scale:.3f} ns")
        print(f"bounce: {corner}: all rising, spread {spread * 1000:.0f} mV, edge shift {spread * scale:.3f} ns")


if __name__ == "__main__":
    main()
