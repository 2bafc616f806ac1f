import math
PITCH = 35.0
def um(v): return int(round(v * 1000))
slice_die = (114.642, 168.480); core = (1.08, 1.08, 113.562, 167.4)
srams = [("u_copy_fetch.g_bank\\[0\\].u_sram.u_ram", "fakeram_256x64", 1.080, 38.880, "FN", 16.72, 42.0),
         ("u_copy_fetch.g_bank\\[1\\].u_sram.u_ram", "fakeram_256x64", 96.822, 38.880, "N", 16.72, 42.0),
         ("u_group_lookup.g_bank\\[0\\].u_sram.u_ram", "fakeram7_256x34", 1.080, 125.280, "FN", 8.93, 42.0),
         ("u_group_lookup.g_bank\\[1\\].u_sram.u_ram", "fakeram7_256x34", 1.080, 82.080, "FN", 8.93, 42.0),
         ("u_group_lookup.g_bank\\[2\\].u_sram.u_ram", "fakeram7_256x34", 104.598, 125.280, "N", 8.93, 42.0),
         ("u_group_lookup.g_bank\\[3\\].u_sram.u_ram", "fakeram7_256x34", 104.598, 82.080, "N", 8.93, 42.0)]
cluster = [("SDFHx1_ASAP7_75t_L", 1.35), ("NAND2x1_ASAP7_75t_L", 0.324), ("NOR2x1_ASAP7_75t_L", 0.324),
           ("INVx1_ASAP7_75t_L", 0.162), ("AOI21x1_ASAP7_75t_L", 0.432), ("XOR2x1_ASAP7_75t_L", 0.648),
           ("TIELOx1_ASAP7_75t_L", 0.162)]
def nodes(llx, lly, urx, ury, obstacles):
    out = []
    y = lly + PITCH / 2
    while y < ury:
        x = llx + PITCH / 2
        while x < urx:
            nx = x
            for ox, oy, ow, oh in obstacles:
                if ox - 1.08 < x < ox + ow + 1.08 and oy - 1.08 < y < oy + oh + 1.08:
                    nx = ox + ow + 1.08 + 0.73 if ox < 50 else ox - 1.08 - 0.73
            out.append((nx, y)); x += PITCH
        y += PITCH
    return out
def components(points, row_lly):
    lines = []
    for n, (x, y) in enumerate(points):
        ry = row_lly + math.floor((y - row_lly) / 0.27) * 0.27
        cx = x - 1.35 / 2
        for i, (master, width) in enumerate(cluster):
            name = f"spare_n{n:02d}_tie" if master.startswith("TIE") else f"spare_n{n:02d}_{i}"
            lines.append(f"    - {name} {master} + PLACED ( {um(cx)} {um(ry)} ) N ;")
            cx += width
            if i == 0:
                cx = x - 1.35 / 2; ry += 0.54
    return lines
def write(path, design, die, comment, rows, comps):
    with open(path, "w") as f:
        f.write(f"VERSION 5.8 ;\n# Written by tests/cases/make_check_spares_case.py.\n{comment}DIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        f.write(f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;\n")
        f.writelines(r + "\n" for r in rows)
        f.write(f"COMPONENTS {len(comps)} ;\n"); f.writelines(c + "\n" for c in comps); f.write("END COMPONENTS\nEND DESIGN\n")
rows = [f"ROW ROW_{i} asap7sc7p5t 1080 {um(1.08 + i*0.27)} {'N' if i % 2 == 0 else 'FS'} DO 2083 BY 1 STEP 54 0 ;" for i in range(616)]
comps = [f"    - {n} {m} + FIXED ( {um(x)} {um(y)} ) {o} ;" for n, m, x, y, o, w, h in srams]
comps += components(nodes(*core, [(x, y, w, h) for _, _, x, y, _, w, h in srams]), 1.08)
write("tests/cases/check_spares_grid35_slice.def", "mcr_slice", slice_die,
      "# Spare clusters on a 35 um grid, nodes on an SRAM moved to its inner edge, and no closer pitch\n# along the SRAM columns: the grid reaches 24.75 um only at its nodes.\n", rows, comps)
band = (1.08, 169.56, 954.72, 190.08)
rows = [f"ROW ROW_{624+i} asap7sc7p5t 1080 {um(169.56 + i*0.27)} {'N' if i % 2 == 0 else 'FS'} DO 17660 BY 1 STEP 54 0 ;" for i in range(76)]
comps = [f"    - u_slice_{k} mcr_slice + FIXED ( {1728 + k*119664} 1080 ) N ;" for k in range(8)]
points = [(band[0] + PITCH / 2 + PITCH * k, (band[1] + band[3]) / 2) for k in range(int((band[2] - band[0]) // PITCH) + 1) if band[0] + PITCH / 2 + PITCH * k < band[2]]
comps += components(points, 169.56)
write("tests/cases/check_spares_grid35_top.def", "mcr_top", (955.8, 191.16),
      "# The top of the 35 um case: its own spares on a 35 um grid along the band.\n", rows, comps)
