# Repair on the global route's wires

# The stock step sets DONT_USE_CELLS again ahead of its repair. The scan flops are taken
# off it, so that repair can still size them.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
