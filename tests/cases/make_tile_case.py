#!/usr/bin/env python3
import sys

# A small placed tile at 4:1 and 52%, with eight chains of one flip-flop each, written with one fault: the
# bond_tx_data[0] port lies on the south edge instead of the north.

DIE = (0, 0, 8640, 2160)
ROWS = 6
SITES = 140
CHAINS = 8
INVERTERS = 12


def pin(name, net, direction, layer, x, y, vertical):
    rect = "( -12 -150 ) ( 12 150 )" if vertical else "( -150 -12 ) ( 150 12 )"
    return (f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {rect}\n        + FIXED ( {x} {y} ) N ;\n")


def main():
    out = ["# made by tests/cases/make_tile_case.py\n", "VERSION 5.8 ;\n", 'DIVIDERCHAR "/" ;\n',
           'BUSBITCHARS "[]" ;\n', "DESIGN lrf_tile ;\n", "UNITS DISTANCE MICRONS 1000 ;\n",
           f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        out.append(f"ROW ROW_{row} asap7sc7p5t 540 {270 + 270 * row} {orient} DO {SITES} BY 1 STEP 54 0 ;\n")

    components = []
    for k in range(CHAINS):
        y = 270 + 270 * (k % ROWS)
        x = 540 + 1620 * (k // ROWS)
        components.append((f"scan_in_buffer_{k}", "BUFx2_ASAP7_75t_L", x, y))
        components.append((f"flop_{k}", "SDFHx1_ASAP7_75t_L", x + 270, y))
        components.append((f"scan_lockup_{k}_out", "DLLx1_ASAP7_75t_L", x + 1620 + 540, y))
        components.append((f"scan_out_buffer_{k}", "BUFx2_ASAP7_75t_L", x + 1620 + 1350, y))
    for i in range(INVERTERS):
        components.append((f"logic_{i}", "INVx1_ASAP7_75t_L", 5940 + 162 * (i % 6), 270 + 270 * (i // 6)))
    out.append(f"COMPONENTS {len(components)} ;\n")
    for name, master, x, y in components:
        out.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
    out.append("END COMPONENTS\n")

    pins = []
    for k in range(CHAINS):
        y = 200 + 220 * k
        pins.append(pin(f"scan_in[{k}]", f"scan_in[{k}]", "INPUT", "M6", 0, y, False))
        pins.append(pin(f"scan_out[{k}]", f"scan_out[{k}]", "OUTPUT", "M6", DIE[2], y, False))
    pins.append(pin("scan_en", "scan_en", "INPUT", "M6", 0, 1960, False))
    pins.append(pin("test_mode", "test_mode", "INPUT", "M6", 0, 2060, False))
    pins.append(pin("ring_in_valid", "ring_in_valid", "INPUT", "M4", 0, 100, False))
    pins.append(pin("ring_out_valid", "ring_out_valid", "OUTPUT", "M4", DIE[2], 100, False))
    pins.append(pin("bond_rx_data[0]", "bond_rx_data[0]", "INPUT", "M5", 2004, DIE[3], True))
    pins.append(pin("bond_tx_data[0]", "bond_tx_data[0]", "OUTPUT", "M5", 2100, 0, True))
    for i, name in enumerate(["flit_tx_valid[0]", "clk", "ring_clk", "rst_n", "ring_rst_n"]):
        pins.append(pin(name, name, "INPUT", "M5", 4020 + 96 * i, 0, True))
    out.append(f"PINS {len(pins)} ;\n")
    out.extend(pins)
    out.append("END PINS\n")

    nets = []
    for k in range(CHAINS):
        nets.append((f"scan_in[{k}]", [("PIN", f"scan_in[{k}]"), (f"scan_in_buffer_{k}", "A")]))
        nets.append((f"scan_in_buffered_{k}", [(f"scan_in_buffer_{k}", "Y"), (f"flop_{k}", "SI")]))
        loads = [(f"flop_{k}", "QN"), (f"scan_lockup_{k}_out", "D")]
        if k == 0:
            loads.append(("PIN", "bond_tx_data[0]"))
        nets.append((f"flop_{k}_qn", loads))
        nets.append((f"scan_lockup_{k}_out_q", [(f"scan_lockup_{k}_out", "Q"), (f"scan_out_buffer_{k}", "A")]))
        nets.append((f"scan_out[{k}]", [(f"scan_out_buffer_{k}", "Y"), ("PIN", f"scan_out[{k}]")]))
    clock = [("PIN", "clk")] + [(f"flop_{k}", "CLK") for k in range(CHAINS)]
    clock += [(f"scan_lockup_{k}_out", "CLK") for k in range(CHAINS)]
    nets.append(("clk", clock))
    nets.append(("bond_rx_data[0]", [("PIN", "bond_rx_data[0]"), ("flop_0", "D")]))
    out.append(f"NETS {len(nets)} ;\n")
    for name, connections in nets:
        joined = " ".join(f"( {owner} {pin_name} )" for owner, pin_name in connections)
        out.append(f"    - {name} {joined} + USE SIGNAL ;\n")
    out.append("END NETS\n")
    out.append("END DESIGN\n")
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()
