# A tap that no net of the netlist carries: the STATUS read select with the
# address decode of index 3, which the register file never forms with the
# outcome register's lowest bit.
exec(open("eco/coef_stall_taps.py").read())

TAPS = [
    ("missing", lambda values: register_read(values) & values.reg("u_sequencer.outcome[0]")
     & int((address(values) >> 2) & 15 == 3)),
]
