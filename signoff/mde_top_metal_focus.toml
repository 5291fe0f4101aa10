# ==============================================================================
# mde_top_metal_focus.toml    Mutant draws focused on the release 1.3 change
# ==============================================================================
#
# The sign-off configuration of the metal top, with every module kept out of
# the mutant draw except the three that hold the release 1.3 change: the
# combiner (status_set bit 9), the register port (STATUS bit 9, its clear,
# its read and the ID) and the top (the widened status_set). Draws of this
# configuration fall in or near the changed logic far more often than the
# sign-off draw over all 26 modules. It serves only the mutants group and
# signs nothing off: the bars of sign-off are judged by the draw of
# signoff/mde_top_metal.toml.
#
#   signoff run signoff/mde_top_metal_focus.toml --only mutants --seed N --out DIR

include = "signoff/mde_top_metal.toml"

[[mutants.keep]]
module = "mde_clock_gate"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_sram_bank"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_reciprocal_table"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_product_array"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_window_accumulator"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_distortion_unit"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_window_pipe"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_spine_hop"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_return_hop"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_message_queue"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_source_banks"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_slot_manager"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_best_compare"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_candidate_sequencer"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_partition"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_sync"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_reset_sync"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_register_host"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_source_ingest"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_spine_feeder"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_ctrl_arbiter"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_decision_emitter"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"

[[mutants.keep]]
module = "mde_result_emitter"
reason = "outside the release 1.3 change; drawn by the sign-off configuration"
