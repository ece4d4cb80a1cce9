/* Written by scripts/gen_phy_views.py; SS corner, SerDes figures */
library (rx_phy_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  lu_table_template (delay_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  lu_table_template (constraint_7x7) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("5, 10, 20, 40, 80, 160, 320");
  }
  type (bus_rx_data) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
    downto : true;
  }
  type (bus_rx_enable) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus_rx_reset) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus_rx_invert) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus_lock) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus_lane_ok) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (rx_phy) {
    area : 4000.0;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 60000.0;
    leakage_power () {
      value : 60000.0;
      related_pg_pin : "VDD";
    }
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.6;
      max_transition : 80;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    bus (rx_enable) {
      bus_type : bus_rx_enable;
      direction : input;
      capacitance : 0.8;
      max_transition : 160;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        timing_type : setup_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00" );
        }
      }
    }
    bus (rx_reset) {
      bus_type : bus_rx_reset;
      direction : input;
      capacitance : 0.8;
      max_transition : 160;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        timing_type : setup_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00" );
        }
      }
    }
    bus (rx_invert) {
      bus_type : bus_rx_invert;
      direction : input;
      capacitance : 0.8;
      max_transition : 160;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        timing_type : setup_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00", \
            "-30.00, -30.00, -30.00, -30.00, -30.00, -30.00, -30.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00", \
            "150.00, 150.00, 150.00, 150.00, 150.00, 150.00, 150.00" );
        }
      }
    }
    bus (rx_data) {
      bus_type : bus_rx_data;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        timing_type : rising_edge;
        timing_sense : non_unate;
        related_pin : "clk";
        cell_rise (delay_7x7) {
          values ( \
            "256.35, 257.50, 259.81, 264.42, 273.63, 292.06, 328.93", \
            "256.35, 257.50, 259.81, 264.42, 273.63, 292.06, 328.93", \
            "256.35, 257.50, 259.81, 264.42, 273.63, 292.06, 328.93", \
            "257.35, 258.50, 260.81, 265.42, 274.63, 293.06, 329.93", \
            "259.35, 260.50, 262.81, 267.42, 276.63, 295.06, 331.93", \
            "263.35, 264.50, 266.81, 271.42, 280.63, 299.06, 335.93", \
            "271.35, 272.50, 274.81, 279.42, 288.63, 307.06, 343.93" );
        }
        cell_fall (delay_7x7) {
          values ( \
            "256.35, 257.50, 259.81, 264.42, 273.63, 292.06, 328.93", \
            "256.35, 257.50, 259.81, 264.42, 273.63, 292.06, 328.93", \
            "256.35, 257.50, 259.81, 264.42, 273.63, 292.06, 328.93", \
            "257.35, 258.50, 260.81, 265.42, 274.63, 293.06, 329.93", \
            "259.35, 260.50, 262.81, 267.42, 276.63, 295.06, 331.93", \
            "263.35, 264.50, 266.81, 271.42, 280.63, 299.06, 335.93", \
            "271.35, 272.50, 274.81, 279.42, 288.63, 307.06, 343.93" );
        }
        rise_transition (delay_7x7) {
          values ( \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20" );
        }
        fall_transition (delay_7x7) {
          values ( \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20", \
            "10.53, 13.07, 18.14, 28.28, 48.55, 89.10, 170.20" );
        }
      }
    }
    bus (lock) {
      bus_type : bus_lock;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    bus (lane_ok) {
      bus_type : bus_lane_ok;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
  }
}
