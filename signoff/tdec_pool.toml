# -----------------------------------------------------------------------------
# tdec_pool.toml : sign-off of the decoder pool
# -----------------------------------------------------------------------------

include = ["signoff/tdec_pool.limits.toml", "signoff/tdec_pool_common.toml", "$partition_power"]
design  = "designs/tdec_pool.json"

[files]
synth = "build/tdec_pool/synth.v"
def   = "$def_file"
gds   = "build/tdec_pool/final.gds"

# =============================================================================
# Partition power
# =============================================================================

# The power check counts a hardened block by its Liberty and a power entry
# alone, and the partition's Liberty carries no power. The build derives the
# entry from the partition's power runs on each instance's activity and
# writes it to the file below, so each copy draws the most of the four.
# Function checks alone, which read no power, can take
# signoff/no_partition_power.toml in its place. make ir-before takes the
# power and IR checks on another layout of the same cells with -D def_file.
[vars]
partition_power = "build/signoff/tdec_subdecoder_power.toml"
def_file        = "build/tdec_pool/final.def"
