# Setup repair on the placement
# The stock flow repairs timing only after the tree. Repairing here as well
# sizes the long crossings early, so detailed placement and the tree see cells
# close to their final size. REPAIR_TOOL_ARGS holds the router's own options
# that keep repaired cells where they stand, inside their regions.
repair_timing_helper -setup {*}[env_var_or_empty REPAIR_TOOL_ARGS]
