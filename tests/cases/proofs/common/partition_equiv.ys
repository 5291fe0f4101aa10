# ============================================================================
# partition_equiv.ys    Partition against its mutated copy, Yosys equiv
# ============================================================================

read_verilog -sv -lib gate_stub.sv
read_slang --top mde_partition --ignore-assertions ../sim/fakeram_256x128.sv ../sim/fakeram7_256x32.sv ../rtl/mde_sram_bank.sv ../rtl/mde_reciprocal_table.sv ../rtl/mde_product_array.sv ../rtl/mde_window_accumulator.sv ../rtl/mde_distortion_unit.sv ../rtl/mde_window_pipe.sv ../rtl/mde_spine_hop.sv ../rtl/mde_return_hop.sv ../rtl/mde_message_queue.sv ../rtl/mde_source_banks.sv ../rtl/mde_slot_manager.sv ../rtl/mde_best_compare.sv ../rtl/mde_candidate_sequencer.sv ../rtl/mde_partition.sv
rename mde_partition mde_partition_mutant
read_slang --top mde_partition --ignore-assertions ../sim/fakeram_256x128.sv ../sim/fakeram7_256x32.sv ../frozen/mde_sram_bank.sv ../frozen/mde_reciprocal_table.sv ../frozen/mde_product_array.sv ../frozen/mde_window_accumulator.sv ../frozen/mde_distortion_unit.sv ../frozen/mde_window_pipe.sv ../frozen/mde_spine_hop.sv ../frozen/mde_return_hop.sv ../frozen/mde_message_queue.sv ../frozen/mde_source_banks.sv ../frozen/mde_slot_manager.sv ../frozen/mde_best_compare.sv ../frozen/mde_candidate_sequencer.sv ../frozen/mde_partition.sv

# Clock gates become load enables, and the SRAM models registers
proc
memory
opt_clean
plugin -i gate_enables.py
gate_enables
opt_clean

equiv_make mde_partition mde_partition_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
