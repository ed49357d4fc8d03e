#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_plan import INVERTERS, EcoPlan, Signal, free_spares  # noqa: E402

parser = argparse.ArgumentParser(description="plan the B0 changes on the spare cells of the routed A0 netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_path", help="placement of the routed netlist, whose spares are used")
parser.add_argument("--create", help="cells of an earlier plan, made anew on a netlist without spares")
parser.add_argument("--libs", required=True)
parser.add_argument("--tcl", help="edits for the layout database")
parser.add_argument("--cells", help="each gate's spare, kind and pins, for --create")
parser.add_argument("--verilog", help="the netlist with the edits, for the equivalence check")
parser.add_argument("--report")
parser.add_argument("--names", help="spare flops and the RTL registers that they implement")
parser.add_argument("--only", choices=["priority", "status"], help="one change alone")
args = parser.parse_args()

plan = EcoPlan(args.netlist, args.def_path, args.libs, "eco_b0")
if args.create:
    plan.load_cells(args.create)
reg = plan.register_out


def flop_name(base, index):
    return re.escape(f"{base}[{index}]") + r"\$\w+"


# bank conflicts alternate
# Every gate that reads head_go[0] reads the arbitrated one instead, which is
# 0 while stream 0 yields to a head of stream 1 whose turn it is. head_go is
# read only by the arbitration and the pops, and the occupancy registers read
# head_valid and the pops, so a deferred head stays in place with no change
# to them.
if args.only != "status":
    go0_name = plan.register(flop_name("u_lookup_in.head_go", 0))
    reset = reg(re.escape("u_reset.rst") + r"\$\w+")

    # The gated valid enters the register's repeater tree at its root, so that
    # the tree's own buffers drive the readers. Scan inputs in the tree keep
    # the register's value, so that the chains still shift.
    # Each inverter at the root is bypassed by an AOI21 of the register's QN
    # and the two yield terms, which gives the inverter's value gated in one
    # gate, because the path through the root to the fill-buffer compare has
    # no room for two spare gates. Other readers of QN take the gated
    # complement, and the first bypassed inverter, which then drives no
    # reader of the arbitration, gives the register's true value.
    go0_qn = plan.netlist.pins[go0_name]["QN"]
    roots, direct = plan.tree_roots(go0_qn)
    scan = plan.scan_loads(go0_qn)
    go0_raw_n = plan.exact(go0_qn)
    go1_raw_n = plan.exact(plan.netlist.pins[plan.register(flop_name("u_lookup_in.head_go", 1))]["QN"])

    # Stream 0 yields while turn1_held is set and the banks agree. Both
    # registers take the complement of their next value, so that their QN
    # gives the yield's terms to the gates at the root with no inverter, and
    # inverting copies serve the rest.
    waiting, waiting_flop = plan.flop("turn1_held_bit", "u_lookup_in.turn1_held")
    same, same_flop = plan.flop("same_bank_bit", "u_lookup_in.same_bank")
    waiting_n = plan.gate("INVx2", "turn1_held_copy_n", A=waiting)
    differ = plan.gate("INVx2", "bank_differ_copy", A=same)
    inverters = []
    for name, pin in roots:
        if plan.netlist.cells[name].startswith(INVERTERS):
            inverters.append(name)
    if inverters:
        go0_raw = plan.exact(plan.netlist.pins[inverters[0]]["Y"])
    else:
        go0_raw = plan.gate("INVx2", "go0_register", A=go0_raw_n)
    arbitrated_n = plan.gate("OAI21x1", "go0_arbitrated_n", A1=waiting_n, A2=differ, B=go0_raw)
    for name, pin in roots:
        if name not in inverters:
            plan.move(name, pin, arbitrated_n)
    # The synthesized netlist that the golden is made on has its own roots,
    # so it gets the routed plan's gates and uses as many as it has roots.
    count = len(inverters)
    while plan.planned(f"go0_arbitrated_{count}"):
        count += 1
    for index in range(count):
        arbitrated = plan.gate("AOI21x1", f"go0_arbitrated_{index}", A1=waiting, A2=same, B=go0_raw_n)
        if index >= len(inverters):
            continue
        for load, load_pin in plan.netlist.loads.get(plan.netlist.pins[inverters[index]]["Y"], []):
            if load_pin != "SI":
                plan.move(load, load_pin, arbitrated)
    for name, pin in direct:
        if pin != "SI":
            plan.move(name, pin, arbitrated_n)

    # the register drives one inverter, and the other readers a copy
    go0_copy_n = plan.gate("INVx2", "go0_copy_n", A=go0_raw)

    # The scan inputs in the tree read the register through a buffer of
    # their own, so that their long wires stay off the arbitration.
    scan_copies = {}
    plan.scan_only |= {"go0_scan_n", "go0_scan"}
    for name, pin, inverted in scan:
        if False not in scan_copies:
            scan_copies[False] = plan.gate("BUFx4f", "go0_scan_n", A=go0_copy_n)
        if inverted and True not in scan_copies:
            scan_copies[True] = plan.gate("INVx2", "go0_scan", A=scan_copies[False])
        plan.move(name, pin, scan_copies[inverted])

    # turn toggles on a conflict that the bank takes
    # The winner's head register loads in that cycle, so the taken conflict
    # reads the load enable of the stream that turn1_held names, which equals
    # turn in a conflict. Both polarities come from both polarities of the
    # enables in one gate each, so that each flop's next state is one
    # multiplexer after them.
    head_gate = plan.clock_gate_of(plan.register(flop_name("u_lookup_in.head_addr", 0)))
    load = Signal(plan.netlist.pins[head_gate]["ENA"])
    # The enable arrives late, so the taken conflict reads the net ahead of
    # its last inverter where there is one.
    load_n = None if plan.planned("head0_load_n") else plan.inverted_source(load.net)
    if load_n is None:
        load_n = plan.gate("INVx2", "head0_load_n", A=load)
    head1_gate = plan.clock_gate_of(plan.register(flop_name("u_lookup_in.head_addr", 48)))
    load1 = Signal(plan.netlist.pins[head1_gate]["ENA"])
    # the register's weak QN drives only the yield, and copies the rest
    waiting_copy = plan.gate("INVx2", "turn1_held", A=waiting_n)
    conflict = plan.gate("NOR3x1", "conflict", A=go0_copy_n, B=go1_raw_n, C=differ)
    conflict1_n = plan.gate("NAND2x1", "conflict_turn1_n", A=conflict, B=waiting_copy)
    conflict0_n = plan.gate("NAND2x1", "conflict_turn0_n", A=conflict, B=waiting_n)
    # Stream 1's enable lies far away, so one wire brings it and a NAND2 with
    # joined inputs beside the conflict gates gives its complement.
    load1_n = plan.gate("NAND2x1", "conflict_load1_n", A=load1, B=load1)
    taken = plan.gate("OAI22x1", "conflict_taken", A1=conflict1_n, A2=load1_n, B1=conflict0_n, B2=load_n)
    taken_n = plan.gate("AOI22x1", "conflict_taken_n", A1=~conflict1_n, A2=load1, B1=~conflict0_n, B2=load)

    # turn and turn1_held, each a multiplexer on the taken conflict
    turn_n, turn_flop = plan.flop("turn_n", "u_lookup_in.turn")
    turn = plan.gate("INVx2", "turn", A=turn_n)
    stay_n = plan.gate("NAND2x1", "turn_stays_n", A=turn, B=~reset)
    toggle_n = plan.gate("NAND2x1", "turn_toggles_n", A=turn_n, B=~reset)
    plan.connect_input(turn_flop, "D", plan.mux("OAI22x1", "turn_next", A1=toggle_n, A2=taken_n,
                                                B1=stay_n, B2=taken))

    # Each head's next bank is its load value while its head registers load,
    # else the bank it holds. The head registers are clock gated, so the
    # load value is their D net and the load their gate's enable.
    bank0_load = plan.register_in(flop_name("u_lookup_in.head_addr", 5))
    bank1_load = plan.register_in(flop_name("u_lookup_in.head_addr", 53))
    bank0_held = reg(flop_name("u_lookup_in.head_addr", 5))
    bank1_held = reg(flop_name("u_lookup_in.head_addr", 53))
    # stream 1's multiplexer takes complements, which are early, so that the
    # compare needs no inverter after the late enables, and stream 0's too,
    # so that the compare gives the complement of same_bank
    bank0_next = plan.mux("AOI22x1", "bank0_next", A1=~bank0_load, A2=load, B1=~bank0_held, B2=load_n)
    # the complement of stream 1's enable, ahead of its last inverter
    bank1_load_n = None if plan.planned("bank1_load_n") else plan.inverted_source(load1.net)
    if bank1_load_n is None:
        bank1_load_n = plan.gate("INVx2", "bank1_load_n", A=load1)
    bank1_next = plan.mux("AOI22x1", "bank1_next", A1=~bank1_load, A2=load1, B1=~bank1_held, B2=bank1_load_n)
    plan.connect_input(same_flop, "D", plan.gate("XOR2x1", "bank_differ_next", A=bank0_next, B=bank1_next))

    # the D net of head_go[1] already holds the reset
    # and its complement is the input of the inverter that drives it
    go1_next = plan.before_hold_buffer(plan.register_in(flop_name("u_lookup_in.head_go", 1)))
    go1_next_n = None if plan.planned("go1_next_n") else plan.inverted_source(go1_next.net)
    if go1_next_n is None:
        go1_next_n = plan.gate("INVx2", "go1_next_n", A=go1_next)
    held_toggle = plan.gate("NOR2x1", "turn1_held_toggles", A=go1_next_n, B=turn)
    held_stay = plan.gate("NOR2x1", "turn1_held_stays", A=go1_next_n, B=turn_n)
    plan.connect_input(waiting_flop, "D", plan.mux("AOI22x1", "turn1_held_next_n", A1=held_toggle, A2=taken,
                                                   B1=held_stay, B2=taken_n))

    # the gated valid and the toggle's gates lie near their registers
    plan.weights[r"go0_register|go0_arbitrated_\d+|same_bank_bit"] = 16.0
    plan.native_only |= {r"go0_arbitrated_\d+"}
    plan.weights[r"go0_arbitrated_n|bank_differ_copy"] = 8.0
    # the yield's registers and gates lie by the register at the root, not
    # by their D logic
    plan.held_near[r"same_bank_bit|turn1_held_bit|go0_arbitrated_\d+"] = (go0_name, 64.0)
    # their copies for the conflict logic lie by them too, so that the long
    # wires hang on the copies
    # The bank compare's QN is the later, so its copy takes the place by the
    # register first.
    plan.held_near[r"bank_differ_copy"] = (go0_name, 128.0)
    plan.held_near[r"turn1_held_copy_n"] = (go0_name, 32.0)
    # the copy of head_go[0] for the conflict is read early, so it lies by
    # the conflict gate and leaves the group at the root to the yield
    plan.early[r"go0_copy_n"] = {"A"}
    plan.weights[r"bank0_next|bank1_next|bank_differ_next"] = 4.0
    # The load value of stream 1's bank bit comes from a hold buffer at the
    # head register, so the inverter that it drives lies beside that buffer.
    plan.heavy[r"bank1_next_a1_n"] = {"A": 8.0}
    # the multiplexers follow their late selects and the compare
    plan.early[r"bank1_next|bank0_next"] = {"A1", "B1"}
    plan.weights[r"turn1_held_bit|conflict_taken(_n)?|conflict_load1_n|turn_next|turn1_held_next_n|turn1_held_(toggles|stays)"] = 16.0
    plan.native_only |= {r"conflict_taken(_n)?|turn_next|turn1_held_next_n|turn1_held_(toggles|stays)"}
    # turn's QN is read early, so its flop follows its D, not its scan successor
    plan.heavy[r"turn_n"] = {"D": 4.0}
    plan.early.update({
        r"conflict_taken(_n)?": {"A1", "B1"},
        r"turn_next": {"A1", "B1"},
        r"turn|turn_(stays|toggles)_n": {"A", "B"},
        r"turn1_held_(toggles|stays)": {"B"},
    })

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
            plan.weights[f"clear_set_{bank}{bit}"] = 16.0
            plan.connect_input(copy_flop, "D", ~reg(flop_name("u_snoop.row_set", 6 * bank + bit)))
            clear_set.append(copy)
        mask = [reg(flop_name("u_snoop.ls_s_clr_mask", 32 * bank + w)) for w in range(8)]
        for stage in ("th", "d"):
            pipe = f"g_bank[{bank}].u_pipe"
            valid = reg(re.escape(f"{pipe}.{stage}_valid") + r"\$\w+")
            fill_block = reg(flop_name(f"{pipe}.{stage}_block", block_fields["fb"]))
            held = plan.gate("NOR2x1", f"held_{bank}{stage}", A=~valid, B=fill_block)

            same = []
            for bit in range(6):
                hold_set_n = plan.exact(plan.netlist.pins[plan.register(
                    flop_name(f"{pipe}.{stage}_block", block_fields["set"] + bit))]["QN"])
                same.append(plan.gate("XOR2x1", f"set_same_{bank}{stage}{bit}", A=hold_set_n, B=clear_set[bit]))
            low_n = plan.gate("NAND3x1", f"set_differs_low_{bank}{stage}", A=same[0], B=same[1], C=same[2])
            high_n = plan.gate("NAND3x1", f"set_differs_high_{bank}{stage}", A=same[3], B=same[4], C=same[5])
            # the set compare lies by the pipe's registers, away from the
            # snoop unit's crowded mask logic, and the copies' wires cross
            match = plan.gate("NOR2x1", f"held_same_set_{bank}{stage}", A=low_n, B=high_n)

            # registered clear mask at the head way, from the registers' QN
            way = [reg(flop_name(f"{pipe}.{stage}_block", block_fields["head_way"] + bit)) for bit in range(3)]
            pairs = []
            for pair in range(4):
                pairs.append(plan.mux("AOI22x1", f"clear_pair_{bank}{stage}{pair}",
                                       A1=~mask[2 * pair], A2=~way[0], B1=~mask[2 * pair + 1], B2=way[0]))
            quads = []
            for quad in range(2):
                quads.append(plan.mux("OAI22x1", f"clear_quad_n_{bank}{stage}{quad}",
                                       A1=pairs[2 * quad], A2=way[1], B1=pairs[2 * quad + 1], B2=~way[1]))
            cleared = plan.mux("AOI22x1", f"head_cleared_{bank}{stage}", A1=quads[0], A2=~way[2], B1=quads[1], B2=way[2])
            match_drive = plan.gate("BUFx4f", f"held_same_set_drive_{bank}{stage}", A=match)
            plan.weights[f"held_same_set_{bank}{stage}"] = 8.0
            unused.append(plan.gate("NAND3x1", f"in_use_n_{bank}{stage}", A=match_drive, B=cleared, C=held))

    # A copy loads the weak QN of its row-set register, which also starts the
    # snoop unit's mask paths, so each copy lies by its register.
    plan.heavy[r"clear_set_\d+"] = {"D": 4.0}
    # The cleared head way is the last input of a held block's term, so the
    # term lies by it, and the event register by the terms.
    plan.early[r"in_use_n_\d\w+"] = {"A", "C"}
    plan.weights[r"in_use_bank[01]|snoop_cleared_n"] = 4.0
    plan.heavy[r"snoop_in_use_event"] = {"D": 4.0}
    # Each set compare lies by its pipe's register, so that the copies' six
    # wires per bank cross to the pipes in place of the holders' 24.
    plan.heavy[r"set_same_\d\w+"] = {"A": 16.0}
    plan.weights[r"set_differs_(low|high)_\d\w+|held_same_set_\d\w+"] = 2.0

    # the register stores the complement, so its QN is the event
    some_low = plan.gate("NAND2x1", "in_use_bank0", A=unused[0], B=unused[1])
    some_high = plan.gate("NAND2x1", "in_use_bank1", A=unused[2], B=unused[3])
    in_use, in_use_flop = plan.flop("snoop_in_use_event", "u_snoop.sn_in_use")
    plan.connect_input(in_use_flop, "D", plan.gate("NOR2x1", "snoop_cleared_n", A=some_low, B=some_high))

    # write 1 to clear at word address 3
    def upper_zero(base):
        """a net that is 1 when address bits 9 to 2 are all 0, found by function"""
        leaves = [plan.netlist.pins[plan.register(flop_name(base, bit))]["QN"] for bit in range(2, 10)]
        signal = None if plan.planned(f"{base.split('.')[-1]}_upper_zero") else plan.find_function(leaves, all)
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

    # the event register lies by the compare, so its output is the early
    # input of the status bit's next state
    plan.early[r"status_kept_n"] = {"B"}
    status_n, status_flop = plan.flop("snoop_in_use", "u_regs.snoop_in_use")
    status = plan.gate("INVx2", "status_bit", A=status_n)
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

if args.create:
    plan.create()
else:
    plan.assign(free_spares(plan))
if args.tcl:
    plan.write_tcl(args.tcl)
if args.verilog:
    plan.write_verilog(args.verilog)
if args.report:
    plan.write_report(args.report)
if args.names:
    plan.write_names(args.names)
if args.cells:
    plan.write_cells(args.cells)
