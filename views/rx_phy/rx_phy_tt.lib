/* Written by scripts/gen_phy_views.py; TT corner, estimates */
library (rx_phy_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P70V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P70V_25C;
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
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00" );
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
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00" );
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
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00", \
            "0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00", \
            "120.00, 120.00, 120.00, 120.00, 120.00, 120.00, 120.00" );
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
            "177.26, 178.13, 179.86, 183.31, 190.22, 204.05, 231.70", \
            "177.26, 178.13, 179.86, 183.31, 190.22, 204.05, 231.70", \
            "177.26, 178.13, 179.86, 183.31, 190.22, 204.05, 231.70", \
            "178.26, 179.13, 180.86, 184.31, 191.22, 205.05, 232.70", \
            "180.26, 181.13, 182.86, 186.31, 193.22, 207.05, 234.70", \
            "184.26, 185.13, 186.86, 190.31, 197.22, 211.05, 238.70", \
            "192.26, 193.13, 194.86, 198.31, 205.22, 219.05, 246.70" );
        }
        cell_fall (delay_7x7) {
          values ( \
            "177.26, 178.13, 179.86, 183.31, 190.22, 204.05, 231.70", \
            "177.26, 178.13, 179.86, 183.31, 190.22, 204.05, 231.70", \
            "177.26, 178.13, 179.86, 183.31, 190.22, 204.05, 231.70", \
            "178.26, 179.13, 180.86, 184.31, 191.22, 205.05, 232.70", \
            "180.26, 181.13, 182.86, 186.31, 193.22, 207.05, 234.70", \
            "184.26, 185.13, 186.86, 190.31, 197.22, 211.05, 238.70", \
            "192.26, 193.13, 194.86, 198.31, 205.22, 219.05, 246.70" );
        }
        rise_transition (delay_7x7) {
          values ( \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65" );
        }
        fall_transition (delay_7x7) {
          values ( \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65", \
            "9.90, 11.80, 15.60, 23.21, 38.41, 68.83, 129.65" );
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
