#!/usr/bin/env python3
"""Fit the wire estimate of scarba_chip to its own extraction."""

import argparse
import hashlib
import math
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
FITTED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
FITTED_VIAS = ["Via1", "Via2", "Via3", "Via4"]
MIN_HPWL = 100.0
TOP_VIAS = {"TopVia1": 4.0, "TopVia2": 2.2}
CAP_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
HPWL_CLASSES = [(0, 50), (50, 100), (100, 200), (200, 400), (400, 800), (800, math.inf)]


def read_spef(path):
    """Return {net: (total capacitance in fF, summed resistance in ohm)}."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * UNITS[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * UNITS[line.split()[2].upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                net = names.get(name, name).replace("\\", "")
                nets[net] = [float(total) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * res_unit
            elif line.startswith("*") and net is None and section is None:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
    if cap_unit is None or res_unit is None:
        sys.exit(f"fit: FAIL, {path} has no C_UNIT or R_UNIT line")
    return nets


def read_nets(path):
    nets = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["net", "type", "pins", "hpwl_um"]:
            sys.exit(f"fit: FAIL, {path} has an unknown header")
        for line in table:
            name, kind, pins, hpwl = line.rstrip("\n").split("\t")
            nets[name.replace("\\", "")] = (kind, int(pins), float(hpwl))
    return nets


def read_lef_layers(path):
    """Return {layer: (ohm/um, fF/um)} at drawn width, from RPERSQ, CPERSQDIST and EDGECAPACITANCE."""
    layers = {}
    layer = None
    values = {}
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                layer = fields[1]
                values = {}
            elif layer and fields[0] == "END" and len(fields) > 1 and fields[1] == layer:
                if {"WIDTH", "RPERSQ", "CPERSQDIST", "EDGECAPACITANCE"} <= values.keys():
                    width = values["WIDTH"]
                    layers[layer] = (values["RPERSQ"] / width,
                                     1e3 * (values["CPERSQDIST"] * width + 2 * values["EDGECAPACITANCE"]))
                layer = None
            elif layer:
                if fields[0] == "WIDTH" and len(fields) == 3 and "WIDTH" not in values:
                    values["WIDTH"] = float(fields[1])
                elif fields[0] == "RESISTANCE" and len(fields) >= 3 and fields[1] == "RPERSQ":
                    values["RPERSQ"] = float(fields[2])
                elif fields[0] == "CAPACITANCE" and len(fields) >= 3 and fields[1] == "CPERSQDIST":
                    values["CPERSQDIST"] = float(fields[2])
                elif fields[0] == "EDGECAPACITANCE":
                    values["EDGECAPACITANCE"] = float(fields[1])
    return layers


def read_platform(path):
    """Return {layer, via or wire class: (ohm/um or ohm, fF/um)} from an RC script."""
    values = {}
    with open(path) as script:
        for line in script:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = dict(zip(fields[1::2], fields[2::2]))
            name = options.get("-layer") or options.get("-via")
            if fields[0] == "set_wire_rc":
                name = "clock" if "-clock" in fields else "signal"
                options = dict(zip(fields[2::2], fields[3::2]))
            res = float(options.get("-resistance", "nan")) * 1e3
            cap = float(options.get("-capacitance", "nan")) * 1e3
            values[name] = (res, cap)
    return values


def nonnegative_fit(matrix, target, weight):
    """Weighted least squares with every coefficient kept at zero or above."""
    scale = numpy.sqrt(weight)
    free = list(range(matrix.shape[1]))
    coefficients = numpy.zeros(matrix.shape[1])
    while free:
        solution, *_ = numpy.linalg.lstsq(matrix[:, free] * scale[:, None], target * scale, rcond=None)
        if (solution >= 0).all():
            coefficients[free] = solution
            break
        free.pop(int(numpy.argmin(solution)))
    return coefficients


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ratio_table(rows, estimate, extracted):
    lines = [f"{'half-perimeter':>16} {'nets':>7} {'sum ratio':>10} {'median ratio':>13}"]
    for low, high in HPWL_CLASSES:
        chosen = [i for i, row in enumerate(rows) if low <= row["hpwl"] < high]
        if not chosen:
            lines.append(f"{low:>7}-{high:<8} {0:>7} {'-':>10} {'-':>13}")
            continue
        ratios = [extracted[i] / estimate[i] for i in chosen if estimate[i] > 0]
        total = sum(extracted[i] for i in chosen) / max(sum(estimate[i] for i in chosen), 1e-12)
        label = f"{low}-{high}" if high != math.inf else f"over {low}"
        median = numpy.median(ratios) if ratios else float("nan")
        lines.append(f"{label:>16} {len(chosen):>7} {total:>10.3f} {median:>13.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="folder written by scripts/wire_rc_dump.tcl")
    parser.add_argument("--odb", required=True, help="routed database that the dump read")
    parser.add_argument("--spef", required=True, help="the flow's slow extraction of that database")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers without wires")
    parser.add_argument("--platform", help="the platform's setRC.tcl, to print beside the fit")
    parser.add_argument("--output", required=True, help="Tcl file to write")
    args = parser.parse_args()

    # Read the dump and the extraction
    print(f"fit: reading {args.dump}")
    nets = read_nets(os.path.join(args.dump, "nets.tsv"))
    probes = {}
    for name in [f"length_{layer}" for layer in LAYERS] + [f"count_{via}" for via in VIAS] + \
            ["steiner_signal", "steiner_clock"]:
        path = os.path.join(args.dump, name + ".spef")
        if not os.path.exists(path):
            sys.exit(f"fit: FAIL, {path} is missing")
        probes[name] = read_spef(path)
    print(f"fit: reading {args.spef}")
    extracted = read_spef(args.spef)

    # Gather one row per routed net
    # A probe's unit value is 1 fF/um for a length and 1 kOhm for a via, and the SPEF totals are
    # read in fF and ohm.
    rows = []
    missing = 0
    for name, (kind, pins, hpwl) in nets.items():
        if pins < 2:
            continue
        if name not in extracted or any(name not in probe for probe in probes.values()):
            missing += 1
            continue
        cap, res = extracted[name]
        if cap <= 0.0:
            continue
        row = {"net": name, "kind": kind, "hpwl": hpwl, "cap": cap, "res": res}
        for layer in LAYERS:
            row[layer] = probes[f"length_{layer}"][name][0]
        for via in VIAS:
            row[via] = probes[f"count_{via}"][name][1] / 1e3
        signal = probes["steiner_signal"][name][0]
        clock = (probes["steiner_clock"][name][0] - signal) / 2.0
        row["steiner"] = signal + clock
        row["steiner_kind"] = "clock" if clock > 0.5 * signal else "signal"
        rows.append(row)
    if not rows:
        sys.exit("fit: FAIL, no net is in both the dump and the extraction")
    print(f"fit: {len(rows)} routed nets, {missing} nets missing from the extraction or a probe")

    for layer in LAYERS + VIAS:
        total = sum(row[layer] for row in rows)
        unit = "um" if layer in LAYERS else "vias"
        print(f"fit: global-route total on {layer}: {total:.0f} {unit}")
    unused = [layer for layer in FITTED_LAYERS + FITTED_VIAS if sum(row[layer] for row in rows) == 0]
    if unused:
        sys.exit(f"fit: FAIL, the global routes use none of {' '.join(unused)}")

    # Fit capacitance and resistance per layer on the global routes
    # Each net is weighted by the inverse of its length, since its error grows with the wire it
    # adds up. Nets under 100 um of half-perimeter are left out, because their global routes run
    # to gcell centers and read about 1.5 times their routed length. Fitted with them, Metal2 came
    # out a quarter lighter, and long nets that run mostly on Metal2 read 14% light.
    lengths = numpy.array([[row[layer] for layer in FITTED_LAYERS] for row in rows])
    vias = numpy.array([[row[via] for via in FITTED_VIAS] for row in rows])
    caps = numpy.array([row["cap"] for row in rows])
    resistances = numpy.array([row["res"] for row in rows])
    long_nets = numpy.array([row["hpwl"] >= MIN_HPWL for row in rows])
    weight = long_nets / (lengths.sum(axis=1) + 10.0)
    print(f"fit: {int(long_nets.sum())} nets of {MIN_HPWL:.0f} um or more in the layer fit")
    layer_cap = nonnegative_fit(lengths, caps, weight)
    fitted = nonnegative_fit(numpy.hstack([lengths, vias]), resistances, weight)
    layer_res = fitted[:len(FITTED_LAYERS)]
    via_res = fitted[len(FITTED_LAYERS):]

    # Fit the placement estimate on Steiner length
    # The placement estimate has no vias, and a via at a pin is in series with that pin's load
    # alone, so the via share of each net's resistance, as fitted above, is taken off first.
    via_share = vias @ via_res
    steiner = {}
    for kind in ["signal", "clock"]:
        chosen = numpy.array([row["steiner_kind"] == kind and row["steiner"] > 0 for row in rows])
        if not chosen.any():
            sys.exit(f"fit: FAIL, no {kind} net has a Steiner length")
        length = numpy.array([[row["steiner"]] for row in rows])
        kind_weight = chosen / (length[:, 0] + 10.0)
        cap = nonnegative_fit(length, caps, kind_weight)[0]
        res = nonnegative_fit(length, resistances - via_share, kind_weight)[0]
        steiner[kind] = (res, cap, int(chosen.sum()))

    # Extend the fit to the layers without signal wires
    # Metal1 holds only pin access and TopMetal1 and TopMetal2 no signal wire at all, so their
    # values are the technology LEF's, scaled by the ratio that the fit found on the nearest
    # fitted layer.
    lef = read_lef_layers(args.lef)
    values = {}
    for layer, cap, res in zip(FITTED_LAYERS, layer_cap, layer_res):
        values[layer] = (res, cap, "fitted")
    for layer, nearest in [("Metal1", "Metal2"), ("TopMetal1", "Metal5"), ("TopMetal2", "Metal5")]:
        if layer not in lef or nearest not in lef:
            sys.exit(f"fit: FAIL, {args.lef} has no sheet values for {layer} or {nearest}")
        res = lef[layer][0] * values[nearest][0] / lef[nearest][0]
        cap = lef[layer][1] * values[nearest][1] / lef[nearest][1]
        values[layer] = (res, cap, f"LEF scaled as {nearest}")
    vias_out = dict(zip(FITTED_VIAS, via_res))
    vias_out.update(TOP_VIAS)

    # Report the fit against the platform's values
    platform = read_platform(args.platform) if args.platform else {}
    print("fit: extracted against fitted wire capacitance on the global routes, slow")
    for line in ratio_table(rows, lengths @ layer_cap, caps):
        print("fit: " + line)
    print("fit: extracted against fitted wire capacitance on Steiner length, slow")
    placement = numpy.array([steiner[row["steiner_kind"]][1] * row["steiner"] for row in rows])
    for line in ratio_table(rows, placement, caps):
        print("fit: " + line)
    print("fit: fitted capacitance at slow beside the platform's, which has no corner scale")
    print(f"fit: {'layer':>10} {'ohm/um':>8} {'fF/um':>7} {'platform':>17}  source")
    for layer in LAYERS:
        res, cap, source = values[layer]
        known = platform.get(layer)
        other = f"{known[0]:8.3f} {known[1]:7.3f}" if known else f"{'-':>8} {'-':>7}"
        print(f"fit: {layer:>10} {res:8.3f} {cap:7.3f} {other}  {source}")
    for via, res in vias_out.items():
        known = platform.get(via)
        other = f"{known[0]:8.1f}" if known else f"{'-':>8}"
        print(f"fit: {via:>10} {res:8.1f} {'ohm':>7} {other}")
    for kind, (res, cap, count) in steiner.items():
        known = platform.get(kind)
        other = f"{known[0]:8.3f} {known[1]:7.3f}" if known else f"{'-':>8} {'-':>7}"
        print(f"fit: {kind:>10} {res:8.3f} {cap:7.3f} {other}  Steiner length, {count} nets")

    # Write the Tcl file
    # Capacitance is written at nominal and scaled per corner as the flow's extraction is, and
    # resistance stays at nominal at every corner.
    nominal = CAP_SCALE["slow"]
    lines = [
        "# Wire RC of scarba_chip",
        "# Generated by scripts/fit_wire_rc.py from the lengths that scripts/wire_rc_dump.tcl read on",
        f"# {args.odb} (md5 {md5(args.odb)})",
        f"# against its slow extraction {args.spef} (md5 {md5(args.spef)}).",
        "",
        "# Nominal values in ohm/um and fF/um",
        f"# Capacitance was fitted at slow, where the extraction is {nominal} times nominal. Metal1 and",
        "# the top metals carry no global route, so their values are the LEF's scaled as the fitted",
        "# Metal2 and Metal5 are, and the top vias take the extraction's own resistance.",
        "set wire_layers {",
    ]
    for layer in LAYERS:
        res, cap, _ = values[layer]
        lines.append(f"  {layer} {{{res:.5f} {cap / nominal:.5f}}}")
    lines += ["}", "set wire_vias {"]
    for via, res in vias_out.items():
        lines.append(f"  {via} {res:.3f}")
    lines += ["}", "", "# Placement estimate per um of Steiner length, nominal"]
    for kind, (res, cap, _) in steiner.items():
        lines.append(f"set wire_{kind} {{{res:.5f} {cap / nominal:.5f}}}")
    lines += [
        "",
        "# Set each corner of the session",
        "# A session with one corner has no named corner, and takes the scale of the corner it read.",
        "set wire_scales {" + " ".join(f"{corner} {scale}" for corner, scale in CAP_SCALE.items()) + "}",
        "set wire_corners [expr {[info exists ::corners] ? $::corners : \"slow\"}]",
        "foreach wire_corner $wire_corners {",
        "  set wire_scale [dict get $wire_scales $wire_corner]",
        "  set wire_option [expr {[llength $wire_corners] > 1 ? [list -corner $wire_corner] : {}}]",
        "  dict for {layer rc} $wire_layers {",
        "    lassign $rc res cap",
        "    set_layer_rc {*}$wire_option -layer $layer -resistance [expr {$res * 1e-3}] \\",
        "      -capacitance [expr {$cap * $wire_scale * 1e-3}]",
        "  }",
        "  dict for {via res} $wire_vias {",
        "    set_layer_rc {*}$wire_option -via $via -resistance [expr {$res * 1e-3}]",
        "  }",
        "  foreach kind {signal clock} {",
        "    lassign [set wire_$kind] res cap",
        "    set_wire_rc {*}$wire_option -$kind -resistance [expr {$res * 1e-3}] \\",
        "      -capacitance [expr {$cap * $wire_scale * 1e-3}]",
        "  }",
        "}",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"fit: wrote {args.output}")


if __name__ == "__main__":
    main()
