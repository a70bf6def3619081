# Layout tool settings beyond OpenROAD's commands, sourced by every stage after the design is read

# Crosstalk repair
# The layout tool buffers nets against crosstalk from their neighbours on its own, which no limit of ours
# asks for: at the top it put 17,000 buffers on the wires between partitions.
set_signoff_parts -noise_cures 0
