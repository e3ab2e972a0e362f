# nets of release 1.0's final netlist that the coefficient stall ECO reads


# STATUS read path of the register file, whose FSM synthesis codes one-hot
# (IDLE in bit 0, READ in bit 3)
def address(values):
    return sum(values.reg(f"u_ahb_slave.req_addr[{bit}]") << bit for bit in range(2, 16))


def register_read(values):
    addr = address(values)
    write = values.reg("u_ahb_slave.req_write")
    wdata = sum(values.reg(f"u_ahb_slave.req_wdata[{bit}]") << bit for bit in range(5))
    busy = int(values.bits("u_sequencer.state", 3) != 0)
    pattern_run = values.reg("u_pattern_ctrl.run")
    request = (values.reg("u_regs.state[0]") & (1 - values.reg("u_regs.u_host_reset_sync.stage[1]"))
               & (values.reg("u_regs.u_req_sync.stage[3]") ^ values.reg("u_regs.req_seen")))
    top = addr >> 12
    index = (addr >> 2) & 15
    space_regs = int(top == 0 and not (addr >> 8) & 1)
    space_window = int(top != 0)
    space_pattern = int(top == 1)
    read_only = int((space_regs and index in (0, 2)) or top in (3, 4) or (addr >> 15) & 1)
    is_command = int(space_regs and write and index == 1 and wdata != 0)
    staged = int(space_pattern and write and not (addr >> 2) & 1)
    is_memory = int(space_window and not staged)
    refused = int((write and read_only) or (space_window and busy) or (space_pattern and pattern_run))
    first = request & int(refused or not (is_command or is_memory))
    read_done = values.reg("u_regs.state[3]") & int(values.bits("u_regs.read_wait", 2) == 2)
    return first & (1 - read_done) & (1 - write)


TAPS = [
    ("register_read", register_read),
]
