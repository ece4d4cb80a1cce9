/* Written by scripts/gen_phy_views.py; FF corner, SerDes valid time, estimated insertion */
library (rx_phy_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00" );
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
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00" );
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
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00", \
            "25.00, 25.00, 25.00, 25.00, 25.00, 25.00, 25.00" );
        }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : "clk";
        rise_constraint (constraint_7x7) {
          values ( \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00" );
        }
        fall_constraint (constraint_7x7) {
          values ( \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00", \
            "95.00, 95.00, 95.00, 95.00, 95.00, 95.00, 95.00" );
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
            "117.95, 118.60, 119.89, 122.48, 127.67, 138.04, 158.77", \
            "117.95, 118.60, 119.89, 122.48, 127.67, 138.04, 158.77", \
            "117.95, 118.60, 119.89, 122.48, 127.67, 138.04, 158.77", \
            "118.95, 119.60, 120.89, 123.48, 128.67, 139.04, 159.77", \
            "120.95, 121.60, 122.89, 125.48, 130.67, 141.04, 161.77", \
            "124.95, 125.60, 126.89, 129.48, 134.67, 145.04, 165.77", \
            "132.95, 133.60, 134.89, 137.48, 142.67, 153.04, 173.77" );
        }
        cell_fall (delay_7x7) {
          values ( \
            "117.95, 118.60, 119.89, 122.48, 127.67, 138.04, 158.77", \
            "117.95, 118.60, 119.89, 122.48, 127.67, 138.04, 158.77", \
            "117.95, 118.60, 119.89, 122.48, 127.67, 138.04, 158.77", \
            "118.95, 119.60, 120.89, 123.48, 128.67, 139.04, 159.77", \
            "120.95, 121.60, 122.89, 125.48, 130.67, 141.04, 161.77", \
            "124.95, 125.60, 126.89, 129.48, 134.67, 145.04, 165.77", \
            "132.95, 133.60, 134.89, 137.48, 142.67, 153.04, 173.77" );
        }
        rise_transition (delay_7x7) {
          values ( \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24" );
        }
        fall_transition (delay_7x7) {
          values ( \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24", \
            "9.43, 10.85, 13.70, 19.40, 30.81, 53.62, 99.24" );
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
