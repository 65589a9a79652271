/* ============================================================ */
/* ec_pll_ff.lib   PLL timing view, FF 0.77 V 0 C               */
/* ============================================================ */

library (ec_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD_PLL, 0.77);
  voltage_map (VSS_PLL, 0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 100;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  lu_table_template (pll_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 100");
    index_2 ("10, 100");
  }
  lu_table_template (pll_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 100");
    index_2 ("1, 40");
  }
  power_lut_template (pll_energy) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 40");
  }
  type (pll_trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (ec_pll) {
    area : 2000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 30000000;

    pg_pin (VDD_PLL) {
      voltage_name : VDD_PLL;
      pg_type : primary_power;
    }
    pg_pin (VSS_PLL) {
      voltage_name : VSS_PLL;
      pg_type : primary_ground;
    }

    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 100;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }

    pin (RESET) {
      direction : input;
      capacitance : 0.6;
      max_transition : 100;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (pll_constraint) {
          values ("27, 34", "30, 37");
        }
        fall_constraint (pll_constraint) {
          values ("29, 36", "32, 39");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (pll_constraint) {
          values ("11, 7", "14, 10");
        }
        fall_constraint (pll_constraint) {
          values ("12, 8", "15, 11");
        }
      }
    }

    bus (TRIM) {
      bus_type : pll_trim_bus;
      direction : input;
      capacitance : 0.6;
      max_transition : 100;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (pll_constraint) {
          values ("27, 34", "30, 37");
        }
        fall_constraint (pll_constraint) {
          values ("29, 36", "32, 39");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (pll_constraint) {
          values ("11, 7", "14, 10");
        }
        fall_constraint (pll_constraint) {
          values ("12, 8", "15, 11");
        }
      }
    }

    /* No arc reaches CLK_OUT, where the core clock is created. Its energy
       a transition gives the PLL's whole draw at the core clock rate. */
    pin (CLK_OUT) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      internal_power () {
        related_pin : "REF_CLK";
        rise_power (pll_energy) {
          values ("1077, 1077");
        }
        fall_power (pll_energy) {
          values ("1077, 1077");
        }
      }
    }

    /* The lock detector is clocked by the reference. */
    pin (LOCK) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      timing () {
        related_pin : "REF_CLK";
        timing_type : rising_edge;
        cell_rise (pll_delay) {
          values ("90, 128", "95, 133");
        }
        cell_fall (pll_delay) {
          values ("84, 120", "89, 125");
        }
        rise_transition (pll_delay) {
          values ("10, 58", "11, 60");
        }
        fall_transition (pll_delay) {
          values ("9, 55", "10, 57");
        }
      }
    }
  }
}
