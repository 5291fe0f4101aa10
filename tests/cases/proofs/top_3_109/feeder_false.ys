# ============================================================================
# feeder_false.ys    Both done flags never set, by induction
# ============================================================================

read_verilog -sv -lib ../common/gate_stub.sv
read_verilog -sv -lib ../common/sram_boxes.sv
read_slang --top feeder_watch -D NEVER_BOTH_DONE ../frozen/mde_sram_bank.sv ../frozen/mde_source_ingest.sv ../frozen/mde_spine_feeder.sv ../common/feeder_watch.sv
hierarchy -top feeder_watch
proc
flatten
opt_clean
plugin -i ../common/gate_enables.py
gate_enables
chformal -remove a:src=../frozen/*
chformal -lower
delete t:$print
opt -fast

sat -tempinduct -prove-asserts -maxsteps 20 -set-init-zero feeder_watch
