# =============================================================================
# claim_turn.tcl
# Pins of release 1.3's netlist that the claim-turn gates join
# =============================================================================

# In each domain d, the pass request of the staging claim is one gate (OA332 or
# OA211) of which one input reads head_short_q[d] through an inverter and
# another reads the head-held AND of d, whose inputs are the parked and store
# terms of that domain's head. The gates read the head-short and store nets
# there, and their output takes over the head-short input of the request gate.
# Names are synthesis's, the same in the base and the 909 MHz database.
#
# The parked term of the AND is also on the leave pick's worst paths (7 ps of
# setup left at 870 MHz once a spare's wire hung on it), so in the layouts the
# gates read it from another copy that layout repair made, with over 100 ps of
# setup slack in both databases: the buffer named last, where the design has
# it. The synthesized netlist has no such copy and takes the AND's input.

#   domain  pass request           pin  head-held AND         parked  store  parked copy
set claim_turn_pins {
    0       u_fence_queue._2889_   A2   u_fence_queue._2496_  B       C      rebuffer3293
    1       u_fence_queue._2892_   B3   u_fence_queue._2510_  B       C      _09335_
    2       u_fence_queue._2896_   B3   u_fence_queue._2523_  B       C      rebuffer207
    3       u_fence_queue._2900_   B3   u_fence_queue._2538_  B       C      rebuffer210
    4       u_fence_queue._2880_   B3   u_fence_queue._2551_  B       C      rebuffer211
    5       u_fence_queue._2878_   B3   u_fence_queue._2564_  B       A      _09291_
    6       u_fence_queue._2886_   A1   u_fence_queue._2578_  B       C      rebuffer217
    7       u_fence_queue._2901_   B3   u_fence_queue._2592_  B       C      rebuffer218
}

set patch_inputs  {}
set patch_outputs {}
foreach {domain request request_pin held parked store copy} $claim_turn_pins {
    if {[$block findInst $copy] ne "NULL"} {
        set parked_pin [list $copy Y]
    } else {
        set parked_pin [list $held $parked]
    }
    lappend patch_inputs \
        "short_q\[$domain\]" $request $request_pin \
        "parked\[$domain\]"  {*}$parked_pin \
        "store\[$domain\]"   $held    $store
    lappend patch_outputs \
        "turn\[$domain\]"    $request $request_pin
}
