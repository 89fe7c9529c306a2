`verilator_config

// A file whose tracing is off takes everything instantiated in it along, so only the
// memory models, which are leaves, are left out here. The cell models turn tracing off
// themselves.
tracing_off -file "*/model/*"
