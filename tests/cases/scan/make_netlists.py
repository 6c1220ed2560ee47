#!/usr/bin/env python3
import argparse
import pathlib

PORTS = [
    ("input", "core_clk", 1), ("input", "core_rst_n", 1), ("input", "fab_clk", 1), ("input", "ahb_hresetn", 1),
    ("input", "ahb_hsel", 1), ("input", "ahb_haddr", 16), ("input", "ahb_htrans", 2), ("input", "ahb_hwrite", 1),
    ("input", "ahb_hsize", 3), ("input", "ahb_hburst", 3), ("input", "ahb_hprot", 4), ("input", "ahb_hwdata", 32),
    ("input", "ahb_hready", 1), ("output", "ahb_hreadyout", 1), ("output", "ahb_hresp", 1),
    ("output", "ahb_hrdata", 32), ("output", "irq", 1),
    ("input", "key_valid", 1), ("input", "key_data", 128), ("input", "key_last", 1), ("output", "key_ready", 1),
    ("input", "ct_tvalid", 1), ("input", "ct_tdata", 128), ("input", "ct_tlast", 1), ("output", "ct_tready", 1),
    ("output", "res_tvalid", 1), ("output", "res_tdata", 128), ("output", "res_tlast", 1),
    ("input", "res_tready", 1),
    ("input", "scan_en", 1), ("input", "scan_mode", 1), ("input", "scan_in", 16), ("output", "scan_out", 16),
]

# (expected outcome, what is wrong)
VARIANTS = {
    "good": ("pass", "sixteen whole chains"),
    "broken": ("fail", "chain 5 has a scan input tied low"),
    "crossed": ("fail", "chains 2 and 3 leave at each other's scan outputs"),
    "wrong_clock": ("fail", "a flop of the fabric chain runs on core_clk"),
    "loose": ("fail", "a scan flop is on no chain"),
    "gated": ("fail", "chain 4 is clocked through a gate that stays closed in shift"),
    "gate_test_low": ("fail", "the clock gate of chain 1 has its test enable tied low and opens only by its function"),
    "out_gate_mode": ("fail", "the output gate of chain 9 is opened by scan_mode instead of scan_en"),
}


def build(variant):
    lines = ["module ilex_epu (" + ", ".join(name for _, name, _ in PORTS) + ");"]
    for direction, name, width in PORTS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {vector}{name};")
    body = []
    wires = []

    def wire(name):
        wires.append(name)
        return name

    def cell(kind, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        body.append(f"  {kind} {name} ({connections});")

    cell("TIELOx1_ASAP7_75t_L", "u_tie_low", L=wire("tie_low"))
    cell("BUFx4_ASAP7_75t_L", "u_scan_en_buffer", A="scan_en", Y=wire("scan_en_buffered"))
    cell("BUFx12_ASAP7_75t_L", "u_core_clock_buffer", A="core_clk", Y=wire("core_clock_leaf"))
    if variant == "gate_test_low":
        cell("ICGx1_ASAP7_75t_L", "u_gate_open", CLK="core_clock_leaf", ENA="scan_mode", SE="tie_low",
             GCLK=wire("core_clock_gated"))
    else:
        cell("ICGx1_ASAP7_75t_L", "u_gate_open", CLK="core_clock_leaf", ENA="tie_low", SE="scan_en_buffered",
             GCLK=wire("core_clock_gated"))
    cell("ICGx1_ASAP7_75t_L", "u_gate_shut", CLK="core_clock_leaf", ENA="tie_low",
         SE="tie_low" if variant == "gated" else "scan_en_buffered", GCLK=wire("core_clock_shut"))

    data = 0
    for chain in range(16):
        length = 2 + chain % 4 if chain not in (0, 15) else 5
        clock = "fab_clk" if chain == 15 else "core_clock_leaf"
        if chain == 1:
            clock = "core_clock_gated"
        if chain == 4:
            clock = "core_clock_shut"
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = f"u_chain{chain}_flop{position}"
            scan_input = previous
            if variant == "broken" and chain == 5 and position == 1:
                scan_input = "tie_low"
            if chain == 0 and position == 1:
                cell("INVx1_ASAP7_75t_SL", f"u_chain{chain}_invert", A=previous, Y=wire(f"chain{chain}_inverted"))
                scan_input = f"chain{chain}_inverted"
            if chain == 0 and position == 2:
                cell("HB1xp67_ASAP7_75t_L", f"u_chain{chain}_hold", A=previous, Y=wire(f"chain{chain}_held"))
                scan_input = f"chain{chain}_held"
            flop_clock = clock
            if variant == "wrong_clock" and chain == 15 and position == 2:
                flop_clock = "core_clock_leaf"
            output = wire(f"chain{chain}_q{position}")
            cell("SDFHx1_ASAP7_75t_L", name, CLK=flop_clock, D=f"key_data[{data % 128}]", SE="scan_en_buffered",
                 SI=scan_input, QN=output)
            data += 1
            if chain == 6 and position == 0:
                cell("INVx1_ASAP7_75t_L", "u_result_bit", A=output, Y="res_tdata[0]")
            previous = output
        port = chain
        if variant == "crossed" and chain in (2, 3):
            port = 5 - chain
        if chain == 7:
            body.append(f"  assign scan_out[{port}] = {previous};")
        elif chain == 9:
            opener = "scan_mode" if variant == "out_gate_mode" else "scan_en_buffered"
            cell("AND2x2_ASAP7_75t_L", f"u_chain{chain}_out", A=previous, B=opener, Y=f"scan_out[{port}]")
        else:
            cell("BUFx2_ASAP7_75t_L", f"u_chain{chain}_out", A=previous, Y=f"scan_out[{port}]")

    if variant == "loose":
        cell("SDFHx1_ASAP7_75t_L", "u_loose_flop", CLK="core_clock_leaf", D="key_last", SE="scan_en_buffered",
             SI="tie_low", QN=wire("loose_q"))

    for name in ("ahb_hreadyout", "ahb_hresp", "irq", "key_ready", "ct_tready", "res_tvalid", "res_tlast"):
        body.append(f"  assign {name} = tie_low;")
    body.append("  assign ahb_hrdata = {32{tie_low}};")
    body.append("  assign res_tdata[127:1] = {127{tie_low}};")
    return "\n".join(lines + [f"  wire {name};" for name in wires] + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Write small stitched netlists, whole and broken, for the scan check.")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    for variant, (outcome, description) in VARIANTS.items():
        (folder / f"{variant}.v").write_text(f"// Generated by tests/cases/scan/make_netlists.py: {description}.\n"
                                             + build(variant))
        print(f"{variant} {outcome}")


if __name__ == "__main__":
    main()
