`verilator_config

// Trace cell pins, not the kit models behind them
tracing_off -file "*/asap7sc7p5t_*"
