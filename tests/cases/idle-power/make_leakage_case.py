#!/usr/bin/env python3
"""Leakage case of the idle-power check, written into leakage/ beside this file"""

import pathlib

# About 8% of full load at TT and 40% at SS
LEAKERS = 40
CYCLES = 20
PERIOD = 1000
HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "make_leakage_case.py"
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH
"""
SRAMS = [(f"m{i}", "fakeram_256x64", 8, 64) for i in range(8)] + \
        [(f"c{i}", "fakeram7_64x28", 6, 28) for i in range(2)]


def spef_net(name, driver, loads):
    lines = [f"*D_NET {name} 0.5", "*CONN"]
    kind, pin = driver
    lines.append(f"*{kind} {pin} {'I' if kind == 'P' else 'O'}")
    lines += [f"*{k} {p} {'O' if k == 'P' else 'I'}" for k, p in loads]
    lines += ["*CAP", f"1 {pin} 0.5", "*RES"]
    lines += [f"{n} {pin} {p} 0.01" for n, (_, p) in enumerate(loads, 1)]
    return "\n".join(lines + ["*END", ""])


# Netlists and parasitics
top_v = ["// Written by make_leakage_case.py", "module rmc_top (clk, d, q);",
         "  input clk;", "  input [7:0] d;", "  output [7:0] q;", "  wire [7:0] bq;"]
top_v += [f"  rmc_bank u_bank_{b} (.clk(clk), .d(d[{b}]), .q(bq[{b}]));" for b in range(8)]
top_v += [f"  BUFx2_ASAP7_75t_R b{b} (.A(bq[{b}]), .Y(q[{b}]));" for b in range(8)]
top_v.append("endmodule")

top_spef = [HEADER.format(design="rmc_top"),
            spef_net("clk", ("P", "clk"), [("I", f"u_bank_{b}:clk") for b in range(8)])]
for b in range(8):
    top_spef.append(spef_net(f"d[{b}]", ("P", f"d[{b}]"), [("I", f"u_bank_{b}:d")]))
    top_spef.append(spef_net(f"bq[{b}]", ("I", f"u_bank_{b}:q"), [("I", f"b{b}:A")]))
    top_spef.append(spef_net(f"q[{b}]", ("I", f"b{b}:Y"), [("P", f"q[{b}]")]))

# Each partition holds a chain of SLVT inverters on a tied net, which only
# leaks. The clock reaches the SRAM macros alone.
bank_v = ["// Written by make_leakage_case.py", "module rmc_bank (clk, d, q);",
          "  input clk;", "  input d;", "  output q;", f"  wire [{LEAKERS}:0] chain;",
          "  INVx1_ASAP7_75t_R i0 (.A(d), .Y(q));",
          "  TIEHIx1_ASAP7_75t_R t0 (.H(chain[0]));"]
bank_v += [f"  INVx1_ASAP7_75t_SL l{i} (.A(chain[{i}]), .Y(chain[{i + 1}]));" for i in range(LEAKERS)]
bank_v += [f"  {cell} {name} (.clk(clk));" for name, cell, _, _ in SRAMS]
bank_v.append("endmodule")

bank_spef = [HEADER.format(design="rmc_bank"),
             spef_net("clk", ("P", "clk"), [("I", f"{s[0]}:clk") for s in SRAMS]),
             spef_net("d", ("P", "d"), [("I", "i0:A")]),
             spef_net("q", ("I", "i0:Y"), [("P", "q")]),
             spef_net("chain[0]", ("I", "t0:H"), [("I", "l0:A")])]
bank_spef += [spef_net(f"chain[{i + 1}]", ("I", f"l{i}:Y"),
                       [("I", f"l{i + 1}:A")] if i + 1 < LEAKERS else []) for i in range(LEAKERS)]


# Under load the data toggle every cycle, and between frames every net
# holds, so only leakage remains.
def vcd(busy):
    ids = {}

    def ident(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    lines = ["$comment Written by make_leakage_case.py $end", "$timescale 1ps $end",
             "$scope module rmc_power_tb $end", "$scope module bench $end", "$scope module dut $end",
             f"$var wire 1 {ident('clk')} clk $end",
             f"$var wire 8 {ident('d')} d [7:0] $end",
             f"$var wire 8 {ident('q')} q [7:0] $end"]
    for b in range(8):
        lines += [f"$scope module b{b} $end", f"$var wire 1 {ident('q0')} A $end",
                  f"$var wire 1 {ident('q0')} Y $end", "$upscope $end"]
    lines.append("$scope module u_bank_0 $end")
    pins = {"i0": [("A", "d0"), ("Y", "q0")],
            "t0": [("H", "chain0")]}
    for i in range(LEAKERS):
        pins[f"l{i}"] = [("A", f"chain{i}"), ("Y", f"chain{i + 1}")]
    for cell, cell_pins in pins.items():
        lines.append(f"$scope module {cell} $end")
        lines += [f"$var wire 1 {ident(net)} {pin} $end" for pin, net in cell_pins]
        lines.append("$upscope $end")
    for name, _, address, width in SRAMS:
        lines += [f"$scope module {name} $end", f"$var wire 1 {ident('clk')} clk $end",
                  f"$var wire 1 {ident('zero')} ce_in $end", f"$var wire 1 {ident('zero')} we_in $end",
                  f"$var wire {address} {ident(f'a{address}')} addr_in [{address - 1}:0] $end",
                  f"$var wire {width} {ident(f'w{width}')} wd_in [{width - 1}:0] $end",
                  f"$var wire {width} {ident(f'w{width}')} rd_out [{width - 1}:0] $end",
                  "$upscope $end"]
    lines += ["$upscope $end"] * 4 + ["$enddefinitions $end", "#0", "$dumpvars"]
    for net, code in ids.items():
        if net in ("d", "q") or net.startswith(("a", "w")):
            lines.append(f"b0 {code}")
        elif net.startswith("chain"):
            lines.append(f"{1 - int(net[5:]) % 2}{code}")
        else:
            lines.append(f"0{code}")
    lines.append("$end")
    for cycle in range(CYCLES):
        time = cycle * PERIOD
        if busy:
            level = cycle % 2
            lines += [f"#{time + PERIOD // 2}", f"1{ids['clk']}",
                      f"b{'1' * 8 if level else '0'} {ids['d']}", f"{level}{ids['d0']}",
                      f"{1 - level}{ids['q0']}", f"b{'0' if level else '1' * 8} {ids['q']}",
                      f"#{time + PERIOD}", f"0{ids['clk']}"]
        else:
            lines += [f"#{time + PERIOD}"]
    return "\n".join(lines) + "\n"


out = pathlib.Path(__file__).resolve().parent / "leakage"
out.mkdir(exist_ok=True)
(out / "top.v").write_text("\n".join(top_v) + "\n")
(out / "bank.v").write_text("\n".join(bank_v) + "\n")
(out / "top.spef").write_text("\n".join(top_spef))
(out / "bank.spef").write_text("\n".join(bank_spef))
(out / "top.sdc").write_text("# Written by make_leakage_case.py\n"
                             "create_clock -name clk -period 1000 [get_ports clk]\n"
                             "set_load 5 [all_outputs]\n")
(out / "busy.vcd").write_text(vcd(True))
(out / "idle.vcd").write_text(vcd(False))
