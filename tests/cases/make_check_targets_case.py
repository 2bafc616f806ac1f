def um(v): return int(round(v * 1000))
srams = [("u_copy_fetch.g_bank\\[0\\].u_sram.u_ram", "fakeram_256x64", 1.080, 38.880, "FN"),
         ("u_copy_fetch.g_bank\\[1\\].u_sram.u_ram", "fakeram_256x64", 96.822, 38.880, "N"),
         ("u_group_lookup.g_bank\\[0\\].u_sram.u_ram", "fakeram7_256x34", 1.080, 125.280, "FN"),
         ("u_group_lookup.g_bank\\[1\\].u_sram.u_ram", "fakeram7_256x34", 1.080, 82.080, "FN"),
         ("u_group_lookup.g_bank\\[2\\].u_sram.u_ram", "fakeram7_256x34", 104.598, 125.280, "N"),
         ("u_group_lookup.g_bank\\[3\\].u_sram.u_ram", "fakeram7_256x34", 104.598, 82.080, "N")]
def write(path, design, die, comment, rows, comps):
    with open(path, "w") as f:
        f.write(f"VERSION 5.8 ;\n# Written by tests/cases/make_check_targets_case.py.\n{comment}DIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        f.write(f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;\n")
        f.writelines(r + "\n" for r in rows)
        f.write(f"COMPONENTS {len(comps)} ;\n"); f.writelines(c + "\n" for c in comps); f.write("END COMPONENTS\nEND DESIGN\n")
rows = ["ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2083 BY 1 STEP 54 0 ;", "ROW ROW_615 asap7sc7p5t 1080 167130 FS DO 2083 BY 1 STEP 54 0 ;"]
comps = [f"    - {n} {m} + FIXED ( {um(x)} {um(y)} ) {o} ;" for n, m, x, y, o in srams]
for i in range(100):
    vt = "SL" if i % 5 < 2 else "L"
    comps.append(f"    - cell_{i} NAND2x1_ASAP7_75t_{vt} + PLACED ( {um(40 + (i % 10) * 0.54)} {um(10 + (i // 10) * 0.27)} ) N ;")
for i in range(50):
    comps.append(f"    - FILLER_{i} FILLER_ASAP7_75t_L + PLACED ( {um(40 + i * 0.108)} {um(20)} ) N ;")
write("tests/cases/check_targets_bad_slice.def", "mcr_slice", (114.642, 168.48),
      "# Only the SRAMs and 100 cells, 40 of them SLVT, so utilization is far under 50% and the SLVT\n"
      "# share over 25%. The fillers must count in neither.\n", rows, comps)
comps = [f"    - u_slice_{k} mcr_slice + FIXED ( {um(1.08 + k * (114.642 + 12.0))} 1080 ) N ;" for k in range(8)]
for i in range(20):
    comps.append(f"    - top_cell_{i} NOR2x1_ASAP7_75t_{'SL' if i < 2 else 'L'} + PLACED ( {um(10 + i * 0.54)} {um(175)} ) N ;")
write("tests/cases/check_targets_bad_top.def", "mcr_top", (1030.0, 191.16),
      "# Slices 12 um apart on a die of 1030 x 191.16 um (5.39:1); the top's own SLVT share is 10%.\n",
      ["ROW ROW_624 asap7sc7p5t 1080 169560 N DO 19000 BY 1 STEP 54 0 ;"], comps)
