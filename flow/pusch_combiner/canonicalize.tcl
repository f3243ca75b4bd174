# pusch_combiner register naming

# Keep the RTL's registers so that they pair by name with the RTL. Recoded
# state machines, the context array widened to two 64-bit words and a
# register taken into the arctangent table left 89 registers unpaired in
# the rtl check (top_signoff_3).
setattr -set fsm_encoding {"none"} {top_scheduler$*/w:phase_q} {top_sequencer$*/w:state}

# arrays as one register a word
memory_collect {top_scheduler$*}
memory_map {top_scheduler$*}

# arctangent table as logic
memory_collect {top_cordic$*}
memory_map {top_cordic$*}
