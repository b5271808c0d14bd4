/* Black-box timing view of the four-channel TDC macro, fast corner */
library (tdc_4ch_fast_1p32V_m40C) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.32;
  nom_temperature : -40;
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    voltage : 1.32;
    temperature : -40;
  }
  default_operating_conditions : fast_1p32V_m40C;
  voltage_map (VDD_TDC, 1.32);
  voltage_map (VSS, 0.0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  default_max_transition : 0.5;

  lu_table_template (tdc_output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.01, 0.02, 0.05");
  }

  type (bits_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (bits_5) {
    base_type : array;
    data_type : bit;
    bit_width : 5;
    bit_from : 4;
    bit_to : 0;
    downto : true;
  }

  cell (tdc_4ch) {
    area : 51200;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 0;
    pg_pin (VDD_TDC) {
      voltage_name : VDD_TDC;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 0.5;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
    }

    /* SPAD comparator inputs: a photon is the rising edge itself, so no timing arc or check applies. */
    bus (hit) {
      bus_type : bits_4;
      direction : input;
      capacitance : 0.010;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
    }

    bus (valid) {
      bus_type : bits_4;
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        /* 0.5 ns is the data sheet's earliest output time after the clock pin, over all conditions. */
        cell_rise (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
      }
    }

    bus (fraction0) {
      bus_type : bits_5;
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
      }
    }

    bus (fraction1) {
      bus_type : bits_5;
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
      }
    }

    bus (fraction2) {
      bus_type : bits_5;
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
      }
    }

    bus (fraction3) {
      bus_type : bits_5;
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD_TDC;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.500, 0.500, 0.500, 0.500");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.030, 0.050, 0.080, 0.175");
        }
      }
    }
  }
}
