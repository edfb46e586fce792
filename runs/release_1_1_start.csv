# written by scripts/start_figures.py from r018's lantana_eq/final.odb
figure,value
instances,508524
instances_block,16
instances_core,32138
instances_core_spacer,466172
instances_core_tiehigh,1
instances_core_welltap,10197
nets,34650
cell_area_um2,5019.92316
die_area_um2,96606.4968
core_area_um2,95280.99984
die_box_um,0 0 439.56 219.78
core_box_um,0.864 1.08 438.696 218.7
wire_length_um,416005.923
wire_length_M1_um,0
wire_length_M2_um,84639.096
wire_length_M3_um,112035.897
wire_length_M4_um,99006.29
wire_length_M5_um,23635.208
wire_length_M6_um,91837.144
wire_length_M7_um,4852.288
wire_length_M8_um,0
wire_length_M9_um,0
wire_length_Pad_um,0
vias,388760
supply_VDD_shapes,47064
supply_VDD_sha256,a311615618eab5fa63c97f10541bf2310c6ee81e8b29eae355b97abec4d3df20
supply_VSS_shapes,47785
supply_VSS_sha256,83fb21a25096d1954de50881ca0603b7c0e36a3447d06e37da4dae44aabb7405
placement_sha256,749bccc4ba7291bc8ea34db0db2eff268a1f908605b35b3ab6e2c05f161ebfd7
