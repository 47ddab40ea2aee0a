/* ------------------------------------------------------------------------ */
/* rf_frontend_ss.lib   front-end macro interface timing, SS corner */
/* ------------------------------------------------------------------------ */

library (rf_frontend_SS) {
  technology (cmos);
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  voltage_unit                   : "1V";
  current_unit                   : "1mA";
  leakage_power_unit             : "1pW";
  pulling_resistance_unit        : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process                    : 1;
  nom_temperature                : 100;
  nom_voltage                    : 0.63;
  voltage_map (AVDD, 0.63);
  voltage_map (AVSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process     : 1;
    temperature : 100;
    voltage     : 0.63;
  }
  default_operating_conditions   : PVT_0P63V_100C;
  default_max_transition         : 320;
  default_fanout_load            : 1;
  default_cell_leakage_power     : 0;
  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1;

  lu_table_template (output_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from  : 1;
    bit_to    : 0;
    downto    : true;
  }
  type (bus6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from  : 5;
    bit_to    : 0;
    downto    : true;
  }

  cell (rf_frontend) {
    area                 : 16500;
    is_macro_cell        : true;
    dont_touch           : true;
    dont_use             : true;
    interface_timing     : true;

    /* Outputs change within a window after clk_out, so each output has an arc
       for either end.  Both modes always apply, and the two arcs only differ
       in mode, so that the timer keeps them apart. */
    mode_definition (sample_window) {
      mode_value (earliest) {
      }
      mode_value (latest) {
      }
    }

    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type      : primary_power;
    }
    pg_pin (AVSS) {
      voltage_name : AVSS;
      pg_type      : primary_ground;
    }

    /* core clock source, 64 times the sample rate */
    pin (clk_out) {
      direction          : output;
      clock              : true;
      related_power_pin  : AVDD;
      related_ground_pin : AVSS;
      max_capacitance    : 46.08;
    }

    /* samples and strobe */
    bus (sample_i) {
      bus_type           : bus2;
      direction          : output;
      related_power_pin  : AVDD;
      related_ground_pin : AVSS;
      max_capacitance    : 46.08;
      timing () {
        related_pin    : "clk_out";
        mode (sample_window, latest);
        timing_type    : rising_edge;
        cell_rise (scalar) {
          values ("620.0");
        }
        cell_fall (scalar) {
          values ("620.0");
        }
        rise_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
        fall_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
      }
      timing () {
        related_pin    : "clk_out";
        mode (sample_window, earliest);
        timing_type    : rising_edge;
        cell_rise (scalar) {
          values ("120.0");
        }
        cell_fall (scalar) {
          values ("120.0");
        }
        rise_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
        fall_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
      }
    }
    bus (sample_q) {
      bus_type           : bus2;
      direction          : output;
      related_power_pin  : AVDD;
      related_ground_pin : AVSS;
      max_capacitance    : 46.08;
      timing () {
        related_pin    : "clk_out";
        mode (sample_window, latest);
        timing_type    : rising_edge;
        cell_rise (scalar) {
          values ("620.0");
        }
        cell_fall (scalar) {
          values ("620.0");
        }
        rise_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
        fall_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
      }
      timing () {
        related_pin    : "clk_out";
        mode (sample_window, earliest);
        timing_type    : rising_edge;
        cell_rise (scalar) {
          values ("120.0");
        }
        cell_fall (scalar) {
          values ("120.0");
        }
        rise_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
        fall_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
      }
    }
    pin (sample_strobe) {
      direction          : output;
      related_power_pin  : AVDD;
      related_ground_pin : AVSS;
      max_capacitance    : 46.08;
      timing () {
        related_pin    : "clk_out";
        mode (sample_window, latest);
        timing_type    : rising_edge;
        cell_rise (scalar) {
          values ("620.0");
        }
        cell_fall (scalar) {
          values ("620.0");
        }
        rise_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
        fall_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
      }
      timing () {
        related_pin    : "clk_out";
        mode (sample_window, earliest);
        timing_type    : rising_edge;
        cell_rise (scalar) {
          values ("120.0");
        }
        cell_fall (scalar) {
          values ("120.0");
        }
        rise_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
        fall_transition (output_slew_template) {
          index_1 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("9.6, 11.4, 15.0, 22.1, 36.5, 65.2");
        }
      }
    }

    /* gain word */
    bus (gain) {
      bus_type           : bus6;
      direction          : input;
      related_power_pin  : AVDD;
      related_ground_pin : AVSS;
      capacitance        : 1.2;
      max_transition     : 160;
      timing () {
        related_pin    : "clk_out";
        timing_type    : setup_rising;
        rise_constraint (scalar) {
          values ("620.0");
        }
        fall_constraint (scalar) {
          values ("620.0");
        }
      }
      timing () {
        related_pin    : "clk_out";
        timing_type    : hold_rising;
        rise_constraint (scalar) {
          values ("30.0");
        }
        fall_constraint (scalar) {
          values ("30.0");
        }
      }
    }
  }
}
