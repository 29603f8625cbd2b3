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

    return {
        "enable_write": psel & penable & pready & pwrite & system & design.equal(word, 4),
        "enable_read": start & ~pwrite & system & design.equal(word, 4),
        "pending[0]": pending[0],
        "pending[1]": pending[1],
        "pending[2]": pending[2],
        "pending_n[3]": ~pending[3],
        "pending_nonzero": design.any(pending),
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
    "u_apb_regs.apb_prdata[8]": "read_data_next[8]",
    "u_apb_regs.apb_prdata[9]": "read_data_next[9]",
    "u_apb_regs.apb_prdata[10]": "read_data_next[10]",
}

# IRQ_STATUS.FRAME was PENDING != 0: the readers of that net whose fan-out reaches only irq and the read data
# take the new status instead, and the others (the pop command) keep it
REREAD = [("pending_nonzero", "frame_status", ["u_apb_regs.irq", "u_apb_regs.apb_prdata[0]"])]

# Gates by cluster, each cluster on the spare group named. An input left out stays on the group's low tie, and
# "high" takes the group's high tie.
#
# PENDING and the old read data come from one-drive cells beside the APB registers, of which spare_22 is the only
# group within 130 um. A cell with a single-stage output (AOI, OAI, NOR, XOR) keeps its net inside its group or
# next to it. A net that crosses to spare_04, 130 to 160 um away, is driven by a cell with a buffered output, a
# NAND or an inverter, and one that goes further by a buf_4.
CLUSTER_GROUPS = {
    "local": "spare_22",
    "compare": "spare_04",
    "carry": "spare_34",
    "level_read": "spare_39",
    "level_copy": "spare_01",
    "data_far": "spare_34",
}
GATES = [
    # local: the comparator's last stage, the read data of bits 8 to 10, and what goes north
    ("local", "o21ai_1", "frame_above_n[2]", {"A1": "pending[2]", "A2": "frame_carry_and[2]",
                                              "B1": "frame_carry_or[2]"}),
    ("local", "a21oi_1", "frame_status", {"A1": "pending_n[3]", "A2": "frame_above_n[2]"}),
    ("local", "and2_1", "pending_copy[0]", {"A": "pending[0]", "B": "high"}),
    ("local", "or2_1", "pending_copy[1]", {"A": "pending[1]"}),
    ("local", "buf_4", "enable_read_copy", {"A": "enable_read"}),
    # the old read data is low whenever IRQ_ENABLE is read
    ("local", "mux2_1", "read_data_next[8]", {"S": "enable_read_copy", "A0": "next:u_apb_regs.apb_prdata[8]",
                                              "A1": "u_apb_regs.frame_level[0]"}),
    ("local", "nor2_1", "read_data_next_n[9]", {"A": "next:u_apb_regs.apb_prdata[9]", "B": "level_read[1]"}),
    ("local", "inv_1", "read_data_next[9]", {"A": "read_data_next_n[9]"}),
    ("local", "xor2_1", "read_data_old_n[10]", {"A": "next:u_apb_regs.apb_prdata[10]", "B": "high"}),
    ("local", "nand2_1", "read_data_next[10]", {"A": "read_data_old_n[10]", "B": "level_read_n[2]"}),

    # the comparator: above[k] = pending[k] ? (above[k-1] | !level[k]) : (above[k-1] & !level[k])
    ("compare", "mux2_1", "frame_above[0]", {"S": "u_apb_regs.frame_level[0]", "A0": "pending_copy[0]"}),
    ("compare", "inv_1", "frame_level_n[1]", {"A": "u_apb_regs.frame_level[1]"}),
    ("carry", "or2_1", "frame_carry_or[1]", {"A": "frame_above[0]", "B": "frame_level_n[1]"}),
    ("carry", "and2_1", "frame_carry_and[1]", {"A": "frame_above[0]", "B": "frame_level_n[1]"}),
    ("compare", "o21ai_1", "frame_above_n[1]", {"A1": "pending_copy[1]", "A2": "frame_carry_and[1]",
                                                "B1": "frame_carry_or[1]"}),
    ("compare", "nand2_1", "frame_carry_or[2]", {"A": "frame_above_n[1]", "B": "frame_level_copy[2]"}),
    ("compare", "nor2_1", "frame_carry_and_early[2]", {"A": "frame_above_n[1]", "B": "frame_level_copy[2]"}),
    ("compare", "buf_4", "frame_carry_and[2]", {"A": "frame_carry_and_early[2]"}),

    # IRQ_ENABLE read, bits 9 and 10
    ("compare", "and2_1", "level_read[1]", {"A": "enable_read_copy", "B": "u_apb_regs.frame_level[1]"}),
    ("level_read", "nand2_1", "level_read_early_n[2]", {"A": "enable_read_copy", "B": "frame_level_copy[2]"}),
    ("level_read", "buf_4", "level_read_n[2]", {"A": "level_read_early_n[2]"}),

    # the third flop's own group, and the nets that cross to it
    ("level_copy", "buf_4", "frame_level_copy[2]", {"A": "u_apb_regs.frame_level[2]"}),
    ("enable_far", "buf_4", "enable_write_far", {"A": "enable_write"}),
    ("reset_far", "buf_4", "reset_far", {"A": "reset"}),
    ("data_far", "buf_4", "write_data_far[10]", {"A": "write_data[10]"}),
]

# the nets of one-drive cells beside the APB registers that the change reads, routed first
ROUTE_FIRST = ["pending[0]", "pending[1]", "pending[2]", "pending_n[3]"]
