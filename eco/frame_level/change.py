"""FRAME_LEVEL on the spare cells of route-37.

The functions below say what each existing net must compute. scripts/change_map.py finds the nets of the
layout that compute them, picks the spares and writes the connections.
"""

# APB cut points held for half of the patterns, so that the decodes of the system registers are reached
GUIDE = {
    **{f"port:apb_paddr[{bit}]": 0 for bit in range(5, 12)},
    "port:apb_psel": 1,
    "reg:u_apb_regs.slave_ready:Q": 1,
    "reg:u_apb_regs.state[0]:Q": 0,
    "reg:u_apb_regs.state[1]:Q": 0,
}


RESET_OF = "u_apb_regs.irq_enable[0]"


def signals(design):
    """Existing nets, by their function over registers and ports."""
    paddr = design.port_bus("apb_paddr", 12)
    psel = design.port("apb_psel")
    penable = design.port("apb_penable")
    pwrite = design.port("apb_pwrite")
    pready = design.reg("u_apb_regs.apb_pready")
    idle = ~design.reg("u_apb_regs.state[0]") & ~design.reg("u_apb_regs.state[1]")
    start = design.reg("u_apb_regs.slave_ready") & idle & psel & ~pready
    system = design.all_zero(paddr[5:12])
    word = paddr[2:5]

    # frames waiting: the synchronized write pointer, from Gray code, less the read pointer
    write_gray = design.reg_bus("u_frame_ctrl.u_write_sync.last_stage", 4)
    write_count = design.from_gray(write_gray)
    read_pointer = design.reg_bus("u_frame_ctrl.read_pointer", 4)
    pending = design.subtract(write_count, read_pointer)

    flags = [design.reg(f"u_apb_regs.irq_flags[{bit}]") for bit in range(1, 5)]
    enables = [design.reg(f"u_apb_regs.irq_enable[{bit}]") for bit in range(5)]
    other_sources = design.any(flag & enable for flag, enable in zip(flags, enables[1:]))

    return {
        "enable_write": psel & penable & pready & pwrite & system & design.equal(word, 4),
        "status_read": start & ~pwrite & system & design.equal(word, 3),
        "enable_read": start & ~pwrite & system & design.equal(word, 4),
        "pending[0]": pending[0],
        "pending[1]": pending[1],
        "pending[2]": pending[2],
        "pending_n[3]": ~pending[3],
        "other_sources_n": ~other_sources,
        "frame_enable": enables[0],
        "reset": design.pin_net(RESET_OF, "RESET_B"),
        **{f"write_data[{bit}]": design.port(f"apb_pwdata[{bit}]") for bit in (8, 9, 10)},
    }


# new registers on the clk_sys spare flops, cleared by the reset of IRQ_ENABLE; each loads its data while its
# group's clock leaf is opened by the enable on GATE, and the leaf's SCE moves from the tie to scan_en
REGISTERS = [
    ("u_apb_regs.frame_level[0]", "spare_22", "write_data[8]", "enable_write", "reset"),
    ("u_apb_regs.frame_level[1]", "spare_22", "write_data[9]", "enable_write", "reset"),
    ("u_apb_regs.frame_level[2]", "spare_01", "write_data_far[10]", "enable_write_far", "reset_far"),
]

# registers whose data pin moves to a new gate; their old data net is named "next:REGISTER"
MOVED = {
    "u_apb_regs.irq": "irq_next",
    "u_apb_regs.apb_prdata[0]": "read_data_next[0]",
    "u_apb_regs.apb_prdata[8]": "read_data_next[8]",
    "u_apb_regs.apb_prdata[9]": "read_data_next[9]",
    "u_apb_regs.apb_prdata[10]": "read_data_next[10]",
}

# Gates by cluster, each cluster on one spare group: the nearest to what it connects that still holds its cells, in
# the order given, or the group named in CLUSTER_GROUPS. An input left out stays on the group's low tie, and
# "high" takes the group's high tie.
#
# PENDING and the old read data of bits 9 and 10 come from one-drive cells that reach the 0.75 ns slew limit at about
# 20 fF, so they are read in the local group alone, as mux selects and gate inputs. A net that leaves its group
# is driven by a cell with a buffered output, a NAND, an inverter, a buf_4 or a register.
CLUSTER_GROUPS = {"level_copy": "spare_01"}
GATES = [
    # local: the comparator's upper bits, irq, and the read data of bits 9 and 10
    ("local", "mux2_1", "frame_above[1]", {"S": "pending[1]", "A0": "frame_carry_and[1]", "A1": "frame_carry_or[1]"}),
    ("local", "a21oi_1", "frame_above_n[2]", {"A1": "pending[2]", "A2": "frame_carry_or[2]",
                                              "B1": "frame_carry_and[2]"}),
    ("local", "nand2_1", "frame_status", {"A": "pending_n[3]", "B": "frame_above_n[2]"}),
    ("local", "o21ai_1", "frame_irq_n", {"A1": "frame_status", "A2": "frame_status", "B1": "frame_enable"}),
    ("local", "and2_1", "irq_next_n", {"A": "frame_irq_n", "B": "other_sources_n"}),
    ("local", "inv_1", "irq_next", {"A": "irq_next_n"}),
    ("local", "or2_1", "read_data_next[9]", {"A": "next:u_apb_regs.apb_prdata[9]", "B": "level_read[1]"}),
    # the old data is low whenever the level is read, so XOR merges the two
    ("local", "xor2_1", "read_data_next[10]", {"A": "next:u_apb_regs.apb_prdata[10]", "B": "level_read[2]"}),
    ("local", "buf_4", "enable_read_copy", {"A": "enable_read"}),

    # the comparator's lower bits: above[k] = pending[k] ? (above[k-1] | !level[k]) : (above[k-1] & !level[k])
    ("compare_low", "mux2_1", "frame_above[0]", {"S": "u_apb_regs.frame_level[0]", "A0": "pending[0]"}),
    ("compare_low", "buf_4", "frame_level_copy[1]", {"A": "u_apb_regs.frame_level[1]"}),
    ("compare_low", "inv_1", "frame_level_n[1]", {"A": "frame_level_copy[1]"}),
    ("compare_low", "or2_1", "frame_carry_or[1]", {"A": "frame_level_n[1]", "B": "frame_above[0]"}),
    ("compare_low", "and2_1", "frame_carry_and[1]", {"A": "frame_level_n[1]", "B": "frame_above[0]"}),
    ("compare_high", "inv_1", "frame_level_n[2]", {"A": "frame_level_copy[2]"}),
    ("compare_high", "or2_1", "frame_carry_or[2]", {"A": "frame_level_n[2]", "B": "frame_above[1]"}),
    ("compare_high", "and2_1", "frame_carry_and[2]", {"A": "frame_level_n[2]", "B": "frame_above[1]"}),

    # read data of IRQ_ENABLE bits 8 to 10
    ("level_read", "a21oi_1", "read_data_next_n[8]", {"A1": "enable_read_copy", "A2": "u_apb_regs.frame_level[0]",
                                                      "B1": "next:u_apb_regs.apb_prdata[8]"}),
    ("level_read", "inv_1", "read_data_next[8]", {"A": "read_data_next_n[8]"}),
    ("level_read", "and2_1", "level_read[1]", {"A": "enable_read_copy", "B": "frame_level_copy[1]"}),
    ("level_read", "mux2_1", "level_read[2]", {"S": "enable_read_copy", "A1": "frame_level_copy[2]"}),

    # IRQ_STATUS.FRAME in the read data
    ("status_read", "mux2_1", "read_data_next[0]", {"S": "status_read", "A0": "next:u_apb_regs.apb_prdata[0]",
                                                    "A1": "frame_status"}),

    # the third flop's own group, and the nets that cross to it
    ("level_copy", "buf_4", "frame_level_copy[2]", {"A": "u_apb_regs.frame_level[2]"}),
    ("enable_far", "buf_4", "enable_write_far", {"A": "enable_write"}),
    ("reset_far", "buf_4", "reset_far", {"A": "reset"}),
    ("data_far", "buf_4", "write_data_far[10]", {"A": "write_data[10]"}),
]
