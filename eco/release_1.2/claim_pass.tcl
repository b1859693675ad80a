# =============================================================================
# claim_pass.tcl
# Register pins taken by the staging-claim patch
# =============================================================================

# Each input port of the claim_pass module reads the net now on a register's
# pin: QN for the register's inverted output, D for its next state. Each output
# port takes the D pin of a claim register, whose old net stays as an input.
# Registers are named as in the RTL; the netlist adds a suffix after '$'.

set patch_inputs [list \
    rst              u_core_reset.rst_n_out    QN \
    claim_valid_n    u_fence_queue.claim_valid QN \
    claim_valid_next u_fence_queue.claim_valid D]

set patch_outputs [list \
    claim_valid_d    u_fence_queue.claim_valid D]

for {set bit 0} {$bit < 3} {incr bit} {
    lappend patch_inputs \
        "claim_domain_n\[$bit\]"    "u_fence_queue.claim_domain\[$bit\]" QN \
        "claim_domain_next\[$bit\]" "u_fence_queue.claim_domain\[$bit\]" D \
        "claim_last_next\[$bit\]"   "u_fence_queue.claim_last\[$bit\]"   D
    lappend patch_outputs \
        "claim_domain_d\[$bit\]"    "u_fence_queue.claim_domain\[$bit\]" D \
        "claim_last_d\[$bit\]"      "u_fence_queue.claim_last\[$bit\]"   D
}

for {set domain 0} {$domain < 8} {incr domain} {
    set tracker "g_domain\[$domain\].u_domain"
    lappend patch_inputs \
        "head_held\[$domain\]"    "u_fence_queue.head_short_q\[$domain\]" D \
        "head_short_n\[$domain\]" "u_fence_queue.head_short_q\[$domain\]" QN \
        "block_n\[$domain\]"      "$tracker.block_q"                      QN \
        "wait_valid_n\[$domain\]" "$tracker.wait_valid"                   QN \
        "zero_n\[$domain\]"       "$tracker.zero_q"                       QN
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend patch_inputs "add_n\[[expr {4 * $domain + $bit}]\]" "$tracker.add_q\[$bit\]" QN
    }
}
