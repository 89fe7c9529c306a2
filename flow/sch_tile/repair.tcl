# Timing repair after placement

# The stock step reads the libraries afresh and sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
