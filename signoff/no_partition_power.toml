# -----------------------------------------------------------------------------
# no_partition_power.toml : no partition power, for function checks alone
# -----------------------------------------------------------------------------
