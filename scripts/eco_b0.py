#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_plan import EcoPlan, Signal, free_spares  # noqa: E402

parser = argparse.ArgumentParser(description="plan the B0 changes on the spare cells of the routed A0 netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--tcl", required=True, help="edits for the layout database")
parser.add_argument("--verilog", help="the netlist with the edits, for the equivalence check")
parser.add_argument("--report", required=True)
parser.add_argument("--names", help="spare flops and the RTL registers that they implement")
parser.add_argument("--only", choices=["priority", "status"], help="one change alone")
args = parser.parse_args()

plan = EcoPlan(args.netlist, args.def_path, args.libs, "eco_b0")
reg = plan.register_out


def flop_name(base, index):
    return re.escape(f"{base}[{index}]") + r"\$\w+"


# bank conflicts alternate
# Every gate that reads head_valid[0] reads the arbitrated valid instead,
# which is 0 while stream 0 is deferred by a conflict. The arbitration and
# the pops are then those of B0. The occupancy of stream 0 must keep its head
# while deferred, so the next state of the registers that read the head's
# presence is corrected for that case, outside reset for those that have one.
if args.only != "status":
    valid0_name = plan.register(flop_name("u_lookup_in.head_valid", 0))
    valid0 = reg(flop_name("u_lookup_in.head_valid", 0))
    valid1 = reg(flop_name("u_lookup_in.head_valid", 1))
    bank0 = reg(flop_name("u_lookup_in.head_addr", 5))
    bank1 = reg(flop_name("u_lookup_in.head_addr", 53))
    reset = reg(re.escape("u_reset.rst") + r"\$\w+")

    # The gated valid enters the register's repeater tree at its root, so that
    # the tree's own buffers drive the readers. Scan inputs in the tree keep
    # the register's value, so that the chains still shift.
    valid0_qn = plan.netlist.pins[valid0_name]["QN"]
    roots, direct = plan.tree_roots(valid0_qn)
    scan = plan.scan_loads(valid0_qn)
    valid0_raw_n = plan.exact(valid0_qn)
    prio, prio_flop = plan.flop("prio", "u_lookup_in.prio")
    differ = plan.gate("XOR2x1", "bank_differ", A=~bank0, B=~bank1)
    same1 = plan.gate("NOR2x1", "stream1_same_bank", A=~valid1, B=differ)
    arbitrated = plan.gate("AOI21x1", "valid0_arbitrated", A1=prio, A2=same1, B=valid0_raw_n)
    arbitrated_n = plan.gate("INVx2", "valid0_arbitrated_n", A=arbitrated)
    valid0_raw = plan.gate("INVx2", "valid0_register", A=valid0_raw_n)
    for name, pin in roots:
        plan.move(name, pin, arbitrated_n)
    for name, pin in direct:
        if pin != "SI":
            plan.move(name, pin, arbitrated_n)
    for name, pin, inverted in scan:
        plan.move(name, pin, valid0_raw if inverted else valid0_raw_n)
    deferred_n = plan.gate("NAND3x1", "deferred0_n", A=valid0_raw, B=same1, C=prio)
    deferred = plan.gate("INVx2", "deferred0", A=deferred_n)
    live_n = plan.gate("NAND2x1", "deferred0_live_n", A=deferred, B=~reset)
    live = plan.gate("INVx2", "deferred0_live", A=live_n)

    # head_valid[0] stays set
    head_next = plan.register_in(flop_name("u_lookup_in.head_valid", 0))
    head_next_n = plan.gate("INVx2", "head_valid0_next_n", A=head_next)
    plan.move(valid0_name, "D", plan.gate("NAND2x1", "head_valid0_kept", A=head_next_n, B=live_n))

    # a lookup taken while deferred goes to the tail register
    tail_gate = plan.clock_gate_of(plan.register(flop_name("u_lookup_in.tail_addr", 0)))
    push0 = Signal(plan.netlist.pins[tail_gate]["ENA"])
    tail_name = plan.register(flop_name("u_lookup_in.tail_valid", 0))
    tail_next = plan.register_in(flop_name("u_lookup_in.tail_valid", 0))
    tail_kept_n = plan.gate("AOI21x1", "tail_valid0_kept_n", A1=live, A2=push0, B=tail_next)
    plan.move(tail_name, "D", plan.gate("INVx2", "tail_valid0_kept", A=tail_kept_n))

    ready_name = plan.register(flop_name("u_lookup_in.ready_q", 0))
    ready_next = plan.register_in(flop_name("u_lookup_in.ready_q", 0))
    ready_next_n = plan.gate("INVx2", "ready0_next_n", A=ready_next)
    plan.move(ready_name, "D", plan.gate("AOI21x1", "ready0_kept", A1=live, A2=push0, B=ready_next_n))

    # the head registers hold while deferred
    head_gate = plan.clock_gate_of(plan.register(flop_name("u_lookup_in.head_addr", 0)))
    load = Signal(plan.netlist.pins[head_gate]["ENA"])
    # The enable arrives late, so the correction reads the net ahead of its
    # last inverter where there is one, and a spare buffer drives the gates.
    load_n = plan.inverted_source(load.net)
    if load_n is None:
        load_n = plan.gate("INVx2", "head0_load_n", A=load)
    held_load = plan.gate("NOR2x1", "head0_load_kept", A=load_n, B=deferred)
    held_drive = plan.gate("BUFx4f", "head0_load_kept_buffer", A=held_load)
    for gate in plan.clock_gates_reading(load.net):
        plan.move(gate, "ENA", held_drive)

    drop_name = plan.register(flop_name("u_lookup_in.head_drop", 0))
    drop_next = plan.register_in(flop_name("u_lookup_in.head_drop", 0))
    resp_valid = reg(flop_name("u_lookup_in.lkp_resp_valid", 0))
    kind0 = reg(flop_name("u_lookup_in.lkp_resp_kind", 0))
    kind1 = reg(flop_name("u_lookup_in.lkp_resp_kind", 1))
    missed_n = plan.gate("NAND3x1", "resp_miss0_n", A=resp_valid, B=kind0, C=~kind1)
    drop_kept = plan.gate("NAND2x1", "head_drop0_kept", A=~reg(flop_name("u_lookup_in.head_drop", 0)), B=missed_n)
    drop_n = plan.gate("AOI22x1", "head_drop0_next_n", A1=deferred, A2=drop_kept, B1=deferred_n, B2=drop_next)
    plan.move(drop_name, "D", plan.gate("INVx2", "head_drop0_next", A=drop_n))

    # A bank takes a conflict when the served stream loads its head
    # register, so the toggle reads the head registers' load enables.
    head1_gate = plan.clock_gate_of(plan.register(flop_name("u_lookup_in.head_addr", 48)))
    load1 = Signal(plan.netlist.pins[head1_gate]["ENA"])
    prio_n = plan.gate("INVx2", "prio_n", A=prio)
    served_n = plan.gate("AOI22x1", "served_load_n", A1=load, A2=prio_n, B1=load1, B2=prio)
    conflict_n = plan.gate("NAND2x1", "conflict_n", A=valid0_raw, B=same1)
    toggle = plan.gate("NOR2x1", "toggle", A=conflict_n, B=served_n)
    following = plan.gate("XOR2x1", "prio_next", A=prio, B=toggle)
    plan.connect_input(prio_flop, "D", plan.gate("NAND2x1", "prio_next_n", A=~reset, B=following))

# snoop clears a held block
# A snoop clears whole blocks, so a held block loses a line exactly when its
# first line, whose way is way[0] of the block register, is cleared. The
# compare runs in the clear cycle on registers only: the clear mask as
# registered for the line state, a copy of the row's set, and the pipes'
# block registers. Its result is registered once more before the status bit.
if args.only != "priority":
    block_fields = {"head_way": 36, "fb": 47, "set": 48}
    unused = []
    for bank in (0, 1):
        # the copies store the complement, so their QN is the set itself
        clear_set = []
        for bit in range(6):
            copy, copy_flop = plan.flop(f"clear_set_{bank}{bit}", f"u_snoop.clear_set[{6 * bank + bit}]")
            plan.connect_input(copy_flop, "D", ~reg(flop_name("u_snoop.row_set", 6 * bank + bit)))
            clear_set.append(copy)
        mask = [reg(flop_name("u_snoop.ls_s_clr_mask", 32 * bank + w)) for w in range(8)]
        for stage in ("th", "d"):
            pipe = f"g_bank[{bank}].u_pipe"
            valid = reg(re.escape(f"{pipe}.{stage}_valid") + r"\$\w+")
            fill_block = reg(flop_name(f"{pipe}.{stage}_block", block_fields["fb"]))
            held_n = plan.gate("NAND2x1", f"held_n_{bank}{stage}", A=valid, B=~fill_block)

            same = []
            for bit in range(6):
                hold_set = reg(flop_name(f"{pipe}.{stage}_block", block_fields["set"] + bit))
                same.append(plan.gate("XOR2x1", f"set_same_{bank}{stage}{bit}", A=~hold_set, B=clear_set[bit]))
            low_n = plan.gate("NAND3x1", f"set_differs_low_{bank}{stage}", A=same[0], B=same[1], C=same[2])
            high_n = plan.gate("NAND3x1", f"set_differs_high_{bank}{stage}", A=same[3], B=same[4], C=same[5])
            match = plan.gate("NOR3x1", f"held_same_set_{bank}{stage}", A=low_n, B=high_n, C=held_n)

            # registered clear mask at the head way, from the registers' QN
            way = [reg(flop_name(f"{pipe}.{stage}_block", block_fields["head_way"] + bit)) for bit in range(3)]
            pairs = []
            for pair in range(4):
                pairs.append(plan.gate("AOI22x1", f"clear_pair_{bank}{stage}{pair}",
                                       A1=~mask[2 * pair], A2=~way[0], B1=~mask[2 * pair + 1], B2=way[0]))
            quads = []
            for quad in range(2):
                quads.append(plan.gate("OAI22x1", f"clear_quad_n_{bank}{stage}{quad}",
                                       A1=pairs[2 * quad], A2=way[1], B1=pairs[2 * quad + 1], B2=~way[1]))
            cleared = plan.gate("AOI22x1", f"head_cleared_{bank}{stage}", A1=quads[0], A2=~way[2], B1=quads[1], B2=way[2])
            unused.append(plan.gate("NAND2x1", f"in_use_n_{bank}{stage}", A=match, B=cleared))

    # the register stores the complement, so its QN is the event
    some_low = plan.gate("NAND2x1", "in_use_bank0", A=unused[0], B=unused[1])
    some_high = plan.gate("NAND2x1", "in_use_bank1", A=unused[2], B=unused[3])
    in_use, in_use_flop = plan.flop("snoop_in_use_event", "u_snoop.sn_in_use")
    plan.connect_input(in_use_flop, "D", plan.gate("NOR2x1", "snoop_cleared_n", A=some_low, B=some_high))

    # write 1 to clear at word address 3
    def upper_zero(base):
        """a net that is 1 when address bits 9 to 2 are all 0, found by function"""
        leaves = [plan.netlist.pins[plan.register(flop_name(base, bit))]["QN"] for bit in range(2, 10)]
        signal = plan.find_function(leaves, all)
        if signal is not None:
            return signal
        name = base.split(".")[-1]
        bits = [reg(flop_name(base, bit)) for bit in range(2, 10)]
        low = plan.gate("NAND3x1", f"{name}_some_low", A=~bits[0], B=~bits[1], C=~bits[2])
        middle = plan.gate("NAND3x1", f"{name}_some_middle", A=~bits[3], B=~bits[4], C=~bits[5])
        high = plan.gate("NAND2x1", f"{name}_some_high", A=~bits[6], B=~bits[7])
        return plan.gate("NOR3x1", f"{name}_upper_zero", A=low, B=middle, C=high)

    write_upper = upper_zero("u_regs.aw_addr_q")
    write_low = plan.gate("NOR2x1", "write_word3", A=~reg(flop_name("u_regs.aw_addr_q", 1)),
                          B=~reg(flop_name("u_regs.aw_addr_q", 0)))
    write_fire = plan.gate("NOR3x1", "write_fire", A=~reg(re.escape("u_regs.aw_full") + r"\$\w+"),
                           B=~reg(re.escape("u_regs.w_full") + r"\$\w+"),
                           C=reg(re.escape("u_regs.s_axi_bvalid") + r"\$\w+"))
    hit_n = plan.gate("NAND3x1", "status_write_n", A=write_fire, B=write_upper, C=write_low)
    hit = plan.gate("NOR3x1", "status_clear_hit", A=hit_n, B=~reg(re.escape("u_regs.w_strb_q") + r"\$\w+"),
                    C=~reg(flop_name("u_regs.w_data_q", 0)))
    seen, seen_flop = plan.flop("status_clear_seen", "u_regs.status_clear_seen")
    plan.connect_input(seen_flop, "D", hit)
    clear_n = plan.gate("NAND2x1", "status_clear_n", A=hit, B=seen)

    status_n, status_flop = plan.flop("snoop_in_use", "u_regs.snoop_in_use")
    status = plan.gate("INVx2", "snoop_in_use", A=status_n)
    kept_n = plan.gate("AOI21x1", "status_kept_n", A1=status, A2=clear_n, B=in_use)
    counter_clear = reg(flop_name("u_regs.rst_delay", 1))
    plan.connect_input(status_flop, "D", plan.gate("NOR2x1", "status_next", A=kept_n, B=counter_clear))

    # read data bit 0 at word address 3
    read_upper = upper_zero("u_regs.ar_addr_q")
    read_low = plan.gate("NOR2x1", "read_word3", A=~reg(flop_name("u_regs.ar_addr_q", 1)),
                         B=~reg(flop_name("u_regs.ar_addr_q", 0)))
    read_full = reg(re.escape("u_regs.ar_full") + r"\$\w+")
    select_n = plan.gate("NAND3x1", "status_read_n", A=read_full, B=read_upper, C=read_low)
    shown = plan.gate("NOR2x1", "status_shown", A=select_n, B=status_n)
    rdata = plan.register(flop_name("u_regs.s_axi_rdata", 0))
    before = Signal(plan.netlist.pins[rdata]["D"])
    merged_n = plan.gate("NOR2x1", "rdata0_next_n", A=before, B=shown)
    plan.move(rdata, "D", plan.gate("INVx2", "rdata0_next", A=merged_n))

plan.assign(free_spares(plan))
plan.write_tcl(args.tcl)
if args.verilog:
    plan.write_verilog(args.verilog)
plan.write_report(args.report)
if args.names:
    plan.write_names(args.names)
