#!/usr/bin/env python3
import argparse
import pathlib

SCRIPT = "scripts/gen_phy_views.py"
MACRO = "rx_phy"

# OUTLINE AND PINS
WIDTH_UM = 100.0
HEIGHT_UM = 40.0
M4_PITCH = 0.048                      # M4 track pitch
M4_OFFSET = 0.012                     # first M4 track above the macro origin
PIN_STEP_TRACKS = 16                  # 0.768 um between signal pins
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240                     # pin length into the body from the east edge

# Supply stripes on M7. Width 0.544 um is the widest entry of the M7 width
# table. VDD and VSS alternate 1.024 um apart, so each net covers 26.6% of
# the outline and both together 53%.
M7_STRIPE = 0.544
M7_OFFSET = 0.016                     # first M7 track right of the macro origin
M7_STRIPE_PITCH = 2.048
M7_PAIR_OFFSET = 1.024

OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Pins listed south to north along the east edge. The clock sits at the
# middle, with one lane of receive data on each side of it.
PIN_ORDER = (
    [("lock", 0, "output"), ("lock", 1, "output"),
     ("lane_ok", 0, "output"), ("lane_ok", 1, "output")]
    + [("rx_data", bit, "output") for bit in range(16)]
    + [("clk", None, "input")]
    + [("rx_data", bit, "output") for bit in range(16, 32)]
    + [(name, bit, "input")
       for name in ("rx_enable", "rx_reset", "rx_invert") for bit in (0, 1)]
)

BUSES = {"rx_data": 32, "rx_enable": 2, "rx_reset": 2, "rx_invert": 2,
         "lock": 2, "lane_ok": 2}

# CORNERS
# The SerDes figures are the clock insertion of 110 ps at SS and the data
# valid times at SS and FF. The TT valid time and the TT and FF insertion
# are estimates that scale with the cells of the same corner. Setup and hold
# belong to the internal capture register and hold at every corner. Drive is
# the slope of the rx_data delay in ps/fF.
CORNERS = {
    "SS": {"volts": 0.63, "celsius": 100, "insertion": 110.0, "valid": 260.0,
           "drive": 1.6, "note": "SerDes figures"},
    "TT": {"volts": 0.70, "celsius": 25, "insertion": 80.0, "valid": 180.0,
           "drive": 1.2, "note": "estimates"},
    "FF": {"volts": 0.77, "celsius": 0, "insertion": 55.0, "valid": 120.0,
           "drive": 0.9, "note": "SerDes valid time, estimated insertion"},
}
SETUP_PS = 80.0
HOLD_PS = 40.0
POWER_MW = 60.0

CLK_CAP_FF = 1.6
CONTROL_CAP_FF = 0.8
OUTPUT_MAX_CAP_FF = 46.08
VALID_LOAD_FF = 3.0                   # load at which rx_data meets its valid time
SLEW_INDEX = [5, 10, 20, 40, 80, 160, 320]
LOAD_INDEX = [0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08]


def um(value):
    return f"{value:.3f}"


def pin_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def write_lef(path):
    lines = [
        f"# Written by {SCRIPT}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(WIDTH_UM)} BY {um(HEIGHT_UM)} ;",
        "  SYMMETRY X Y ;",
    ]

    # SIGNAL PINS
    pin_count = len(PIN_ORDER)
    span_tracks = (pin_count - 1) * PIN_STEP_TRACKS
    height_tracks = int((HEIGHT_UM - 2 * M4_OFFSET) / M4_PITCH)
    first_track = (height_tracks - span_tracks) // 2
    for index, (name, bit, direction) in enumerate(PIN_ORDER):
        centre = M4_OFFSET + (first_track + index * PIN_STEP_TRACKS) * M4_PITCH
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {pin_name(name, bit)}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M4 ;",
            f"        RECT {um(WIDTH_UM - PIN_DEPTH)} {um(centre - PIN_WIDTH / 2)}"
            f" {um(WIDTH_UM)} {um(centre + PIN_WIDTH / 2)} ;",
            "    END",
            f"  END {pin_name(name, bit)}",
        ]

    # SUPPLY STRIPES
    stripes = []
    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", M7_PAIR_OFFSET)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M7 ;"]
        centre = M7_OFFSET + M7_STRIPE_PITCH / 2 + shift
        while centre + M7_STRIPE / 2 <= WIDTH_UM:
            stripes.append((centre - M7_STRIPE / 2, centre + M7_STRIPE / 2))
            lines.append(f"        RECT {um(centre - M7_STRIPE / 2)} 0.000"
                         f" {um(centre + M7_STRIPE / 2)} {um(HEIGHT_UM)} ;")
            centre += M7_STRIPE_PITCH
        lines += ["    END", f"  END {net}"]

    # OBSTRUCTION
    # M7 is blocked between the supply stripes only, so that the top's vias
    # land on the stripes outside any obstruction.
    lines.append("  OBS")
    for layer in OBS_LAYERS[:-1]:
        lines += [f"    LAYER {layer} ;",
                  f"      RECT 0.000 0.000 {um(WIDTH_UM)} {um(HEIGHT_UM)} ;"]
    lines.append(f"    LAYER {OBS_LAYERS[-1]} ;")
    edge = 0.0
    for left, right in sorted(stripes) + [(WIDTH_UM, WIDTH_UM)]:
        if left > edge:
            lines.append(f"      RECT {um(edge)} 0.000 {um(left)} {um(HEIGHT_UM)} ;")
        edge = right
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def table(values_by_row):
    rows = ", \\\n            ".join(
        '"' + ", ".join(f"{value:.2f}" for value in row) + '"' for row in values_by_row)
    return f"values ( \\\n            {rows} );"


def index_line(number, values):
    return f'index_{number} ("' + ", ".join(f"{value:g}" for value in values) + '");'


def output_tables(corner):
    drive = corner["drive"]
    base = corner["valid"] - drive * VALID_LOAD_FF
    delay = [[base + 0.05 * max(0, slew - SLEW_INDEX[2]) + drive * load for load in LOAD_INDEX]
             for slew in SLEW_INDEX]
    transition = [[8.0 + 2.2 * drive * load for load in LOAD_INDEX] for _ in SLEW_INDEX]
    return delay, transition


def constraint(value):
    return [[value for _ in SLEW_INDEX] for _ in SLEW_INDEX]


def write_lib(path, corner_name, corner):
    insertion = corner["insertion"]
    # Timing at the clock pin. The internal tree of the PHY is folded into
    # every arc, as in an extracted model of a hard macro: clock to rx_data
    # includes it, and the control checks of the internal register move by
    # it (setup 80 - insertion, hold 40 + insertion). No clock_tree_path arcs
    # are written, because the timer crashes when it reports them. The tree
    # builder then sees a plain sink, and the clock tree stage has to clock
    # this pin early by hand, so that the internal register lines up with the
    # flops around it.
    setup = SETUP_PS - insertion
    hold = HOLD_PS + insertion
    delay, transition = output_tables(corner)
    note = corner["note"]
    volts = corner["volts"]

    out = []
    emit = out.append
    emit(f"/* Written by {SCRIPT}; {corner_name} corner, {note} */")
    emit(f"library ({MACRO}_{corner_name}) {{")
    emit("  delay_model : table_lookup;")
    emit('  time_unit : "1ps";')
    emit('  voltage_unit : "1V";')
    emit('  current_unit : "1mA";')
    emit('  leakage_power_unit : "1uW";')
    emit('  pulling_resistance_unit : "1kohm";')
    emit("  capacitive_load_unit (1,ff);")
    emit(f"  voltage_map (VDD, {volts});")
    emit("  voltage_map (VSS, 0);")
    emit("  nom_process : 1;")
    emit(f"  nom_temperature : {corner['celsius']};")
    emit(f"  nom_voltage : {volts};")
    condition = f"PVT_{volts:.2f}V_{corner['celsius']}C".replace(".", "P")
    emit(f"  operating_conditions ({condition}) {{")
    emit("    process : 1;")
    emit(f"    temperature : {corner['celsius']};")
    emit(f"    voltage : {volts};")
    emit("  }")
    emit(f"  default_operating_conditions : {condition};")
    for key in ("input_threshold_pct_rise", "input_threshold_pct_fall",
                "output_threshold_pct_rise", "output_threshold_pct_fall"):
        emit(f"  {key} : 50;")
    for key, value in (("slew_lower_threshold_pct_rise", 10), ("slew_lower_threshold_pct_fall", 10),
                       ("slew_upper_threshold_pct_rise", 90), ("slew_upper_threshold_pct_fall", 90)):
        emit(f"  {key} : {value};")
    emit("  slew_derate_from_library : 1;")
    emit("  default_max_transition : 320;")
    emit("  default_fanout_load : 1;")
    emit("  lu_table_template (delay_7x7) {")
    emit("    variable_1 : input_net_transition;")
    emit("    variable_2 : total_output_net_capacitance;")
    emit("    " + index_line(1, SLEW_INDEX))
    emit("    " + index_line(2, LOAD_INDEX))
    emit("  }")
    emit("  lu_table_template (constraint_7x7) {")
    emit("    variable_1 : constrained_pin_transition;")
    emit("    variable_2 : related_pin_transition;")
    emit("    " + index_line(1, SLEW_INDEX))
    emit("    " + index_line(2, SLEW_INDEX))
    emit("  }")
    for bus, width in BUSES.items():
        emit(f"  type (bus_{bus}) {{")
        emit("    base_type : array;")
        emit("    data_type : bit;")
        emit(f"    bit_width : {width};")
        emit(f"    bit_from : {width - 1};")
        emit("    bit_to : 0;")
        emit("    downto : true;")
        emit("  }")

    emit(f"  cell ({MACRO}) {{")
    emit(f"    area : {WIDTH_UM * HEIGHT_UM:.1f};")
    emit("    dont_touch : true;")
    emit("    dont_use : true;")
    emit("    interface_timing : true;")
    emit(f"    cell_leakage_power : {POWER_MW * 1000:.1f};")
    emit("    leakage_power () {")
    emit(f"      value : {POWER_MW * 1000:.1f};")
    emit('      related_pg_pin : "VDD";')
    emit("    }")
    emit("    pg_pin (VDD) {")
    emit("      voltage_name : VDD;")
    emit("      pg_type : primary_power;")
    emit("    }")
    emit("    pg_pin (VSS) {")
    emit("      voltage_name : VSS;")
    emit("      pg_type : primary_ground;")
    emit("    }")

    emit("    pin (clk) {")
    emit("      direction : input;")
    emit("      clock : true;")
    emit(f"      capacitance : {CLK_CAP_FF};")
    emit("      max_transition : 80;")
    emit('      related_power_pin : "VDD";')
    emit('      related_ground_pin : "VSS";')
    emit("    }")

    for bus in ("rx_enable", "rx_reset", "rx_invert"):
        emit(f"    bus ({bus}) {{")
        emit(f"      bus_type : bus_{bus};")
        emit("      direction : input;")
        emit(f"      capacitance : {CONTROL_CAP_FF};")
        emit("      max_transition : 160;")
        emit('      related_power_pin : "VDD";')
        emit('      related_ground_pin : "VSS";')
        for check, value in (("setup_rising", setup), ("hold_rising", hold)):
            emit("      timing () {")
            emit(f"        timing_type : {check};")
            emit('        related_pin : "clk";')
            for edge in ("rise_constraint", "fall_constraint"):
                emit(f"        {edge} (constraint_7x7) {{")
                emit("          " + table(constraint(value)))
                emit("        }")
            emit("      }")
        emit("    }")

    emit("    bus (rx_data) {")
    emit("      bus_type : bus_rx_data;")
    emit("      direction : output;")
    emit(f"      max_capacitance : {OUTPUT_MAX_CAP_FF};")
    emit('      related_power_pin : "VDD";')
    emit('      related_ground_pin : "VSS";')
    emit("      timing () {")
    emit("        timing_type : rising_edge;")
    emit("        timing_sense : non_unate;")
    emit('        related_pin : "clk";')
    for group, values in (("cell_rise", delay), ("cell_fall", delay),
                          ("rise_transition", transition), ("fall_transition", transition)):
        emit(f"        {group} (delay_7x7) {{")
        emit("          " + table(values))
        emit("        }")
    emit("      }")
    emit("    }")

    # Lock and lane status change with the line, not with clk, so they have no arcs.
    for bus in ("lock", "lane_ok"):
        emit(f"    bus ({bus}) {{")
        emit(f"      bus_type : bus_{bus};")
        emit("      direction : output;")
        emit(f"      max_capacitance : {OUTPUT_MAX_CAP_FF};")
        emit('      related_power_pin : "VDD";')
        emit('      related_ground_pin : "VSS";')
        emit("    }")

    emit("  }")
    emit("}")
    emit("")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Write the LEF and Liberty views of rx_phy.")
    parser.add_argument("--out", default="views/rx_phy", help="output folder")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{MACRO}.lef")
    for corner_name, corner in CORNERS.items():
        write_lib(out / f"{MACRO}_{corner_name.lower()}.lib", corner_name, corner)


if __name__ == "__main__":
    main()
