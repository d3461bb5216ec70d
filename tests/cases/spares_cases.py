import os
OUT = os.path.dirname(os.path.abspath(__file__))

LEVELS = {
    "top": dict(design="spares_case", anchor="u_control.u_register_core.status_q",
                group="west", names={"flop": "sdfhx1", "inv": "invx2", "nand": "nand2x1"}),
    "tile": dict(design="spares_tile_case", anchor="cfg_step_q",
                 group="cfg_step_q", names={"flop": "SDFHx1", "inv": "INVx2", "nand": "NAND2x1"}),
}

def build(level, variant):
    cfg = LEVELS[level]
    g = cfg["group"]; n = cfg["names"]
    a0 = cfg["anchor"] + "\\[0\\]$_DFF_P_"
    a1 = cfg["anchor"] + "\\[1\\]$_DFF_P_"
    flop0 = f"spare_{g}_{n['flop']}_0"; flop1 = f"spare_{g}_{n['flop']}_1"
    inv = f"spare_{g}_{n['inv']}_0"; nand = f"spare_{g}_{n['nand']}_0"
    tie = f"spare_{g}_tie_0"; low = f"spare_{g}_low_0"
    dx = 40000 if variant == "far" else 0
    placed = variant == "placed"
    comps = [
        (a0, "SDFHx1_ASAP7_75t_R", "PLACED", 10000, 10800, "N"),
        (a1, "SDFHx1_ASAP7_75t_R", "PLACED", 12000 if placed else 12216, 10800, "N"),
        (flop0, "SDFHx1_ASAP7_75t_R", "FIXED", 8000 + dx, 9180, "N"),
        (flop1, "SDFHx1_ASAP7_75t_R", "PLACED" if variant == "unfixed" else "FIXED", 9400 + dx, 9180, "N"),
        (inv, "INVx2_ASAP7_75t_R", "FIXED", (11016 if variant == "moved" else 10800) + dx, 9180, "N"),
        (nand, "NAND2xp5_ASAP7_75t_R" if variant == "resized" else "NAND2x1_ASAP7_75t_R", "FIXED", 11200 + dx, 9180, "N"),
        (tie, "TIELOx1_ASAP7_75t_R", "FIXED", 11000 + dx, 12420, "N"),
    ]
    if not placed:
        comps.append(("clkbuf_leaf_0_clk", "BUFx4_ASAP7_75t_R", "PLACED", 11000, 14040, "N"))
        comps.append(("hold_0", "HB1xp67_ASAP7_75t_R", "PLACED", 14000, 10800, "N"))
    if variant == "loaded_output":
        comps.append(("status_inv", "INVx2_ASAP7_75t_R", "PLACED", 16000, 10800, "N"))

    used = variant in ("used", "used_tied")
    tied = [(flop0, "D"), (flop0, "SE"), (flop0, "SI"), (flop1, "D"), (flop1, "SE"), (flop1, "SI"),
            (inv, "A"), (nand, "A"), (nand, "B")]
    if used:
        tied = [pin for pin in tied if pin[0] not in (flop0, nand)]
        if variant == "used_tied":
            tied.append((nand, "B"))
    if variant == "untied":
        tied.remove((inv, "A"))

    nets = []
    flops = [flop0, flop1]
    if placed:
        nets.append(("clk", ["( PIN clk )"] + [f"( {x} CLK )" for x in (a0, a1, flop0, flop1)]))
    else:
        nets.append(("clk", ["( PIN clk )", "( clkbuf_leaf_0_clk A )"]
                     + ([f"( {flop0} CLK )"] if variant == "off_tree" else [])))
        leaf = [f"( clkbuf_leaf_0_clk Y )"] + [f"( {x} CLK )" for x in (a0, a1)] \
            + [f"( {x} CLK )" for x in flops if not (variant == "off_tree" and x == flop0)]
        nets.append(("clknet_leaf_0_clk", leaf))
    nets.append(("status_in", ["( PIN status_in )", f"( {a0} D )"]))
    n0 = [f"( {a0} QN )"]
    if placed:
        n0.append(f"( {a1} D )")
    else:
        n0.append("( hold_0 A )")
        nets.append(("status_held", ["( hold_0 Y )", f"( {a1} D )"]))
    if used:
        n0 += [f"( {nand} A )", f"( {flop0} SI )"]
    if variant == "untied":
        n0.append(f"( {inv} A )")
    nets.append(("status_n0", n0))
    n1 = [f"( {a1} QN )", "( PIN status_out )"]
    if variant == "used":
        n1.append(f"( {nand} B )")
    nets.append(("status_n1", n1))
    if variant == "tie_shared":
        tied.append((a0, "SI"))
    nets.append((low, [f"( {tie} L )"] + [f"( {i} {p} )" for i, p in tied]))
    if used:
        nets.append(("change_d", [f"( {nand} Y )", f"( {flop0} D )"]))
        nets.append(("scan_en", ["( PIN scan_en )", f"( {flop0} SE )"]))
        nets.append(("change_q", [f"( {flop0} QN )", f"( {a1} SI )"]))
    if variant == "loaded_output":
        nets.append(("status_inv_in", [f"( {inv} Y )", "( status_inv A )"]))

    lines = ["# written by tests/cases/spares_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {cfg['design']} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 80000 20000 ) ;", f"COMPONENTS {len(comps)} ;"]
    for name, master, status, x, y, o in comps:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {o} ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, members in nets:
        text = f"    - {name}"
        row = text
        out = []
        for m in members:
            if len(row) + len(m) > 110:
                out.append(row)
                row = "     "
            row += " " + m
        out.append(row)
        lines += out
        lines.append("      + USE SIGNAL ;" if not name.startswith("clk") else "      + USE CLOCK ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines), (a0, a1, flop0, flop1, inv, nand, tie, low)

prefix = {"top": "spares_", "tile": "spares_tile_"}
for level in LEVELS:
    for variant in ("placed", "final", "moved", "resized", "untied", "unfixed", "off_tree", "used", "used_tied",
                    "far", "loaded_output", "tie_shared"):
        if level == "tile" and variant in ("loaded_output", "tie_shared"):
            continue
        text, names = build(level, variant)
        stem = {"final": "case"}.get(variant, variant)
        path = os.path.join(OUT, (prefix[level] + stem + ".def") if level == "tile" or stem != "case" else "spares_case.def")
        if level == "tile" and stem == "case":
            path = os.path.join(OUT, "spares_tile.def")
        if level == "top" and stem == "placed":
            path = os.path.join(OUT, "spares_placed.def")
        open(path, "w").write(text)
    a0, a1, flop0, flop1, inv, nand, tie, low = names
    chains = f"scan_in[0] {a0}\nscan_in[0] {a1}\n"
    used_chains = f"scan_in[0] {a0}\nscan_in[0] {flop0}\nscan_in[0] {a1}\n"
    base = "spares_case" if level == "top" else "spares_tile"
    open(os.path.join(OUT, base + ".chains"), "w").write(chains)
    open(os.path.join(OUT, base + "_used.chains"), "w").write(used_chains)
    open(os.path.join(OUT, base + "_used.txt"), "w").write(f"{flop0}\n{nand}\n")
    held = "".join(f"instance {x} 1 FIRM\n" for x in (flop0, flop1, inv, nand, tie)) + f"net {low} 1 -\n"
    open(os.path.join(OUT, base + ".held"), "w").write(held)
    if level == "top":
        open(os.path.join(OUT, "spares_unlisted.chains"), "w").write(used_chains + f"scan_in[1] {flop1}\n")
        open(os.path.join(OUT, "spares_on_chain.chains"), "w").write(chains + f"scan_in[1] {flop1}\n")
        open(os.path.join(OUT, "spares_loose.held"), "w").write(held.replace(f"{flop1} 1 FIRM", f"{flop1} 0 FIRM"))
