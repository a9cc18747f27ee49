# RELEASE 1.2: GLOBAL PLACEMENT WITH SHARED TIES AND FANOUT TREES
# Global placement as in release 1.1. Most of the buffers that its timing-driven rounds keep split nets of more
# than 8 loads, mostly with sg13g2_buf_1. recovery.py takes those of the nets of more than 1,000 loads out (scan_en,
# core_rst_n, link_rst_n) and gives each a tree built by placement with fewer cells, and it shares the tie cells.
# Slew, capacitance and long wires are then repaired on the placed database as in release 1.1, with the same 20%
# margins.
source flow/setup.tcl
load_stage 3_pdn.odb

global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

global_connect
write_db $build/4_gpl_placed.odb

# Fanout splits out, shared ties and fanout trees, in a session of its own.
set python [list openroad -python -exit -no_init -threads 4 flow/release_1.2/lib/recovery.py share \
  $build/4_gpl_placed.odb $build/4_gpl.odb]
exec {*}$python >@ stdout 2>@ stderr
if {![file exists $build/4_gpl.odb] || [file mtime $build/4_gpl.odb] < [file mtime $build/4_gpl_placed.odb]} {
  error "recovery.py share wrote no $build/4_gpl.odb"
}
