/* Black-box timing view of the four-channel TDC macro, typ corner */
library (tdc_4ch_typ_1p20V_25C) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.20;
  nom_temperature : 25;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    voltage : 1.20;
    temperature : 25;
  }
  default_operating_conditions : typ_1p20V_25C;
  voltage_map (VDD_TDC, 1.20);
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
        /* The data sheet gives only the bounds 0.5 and 2.4 ns; 1.2 ns is our interpolation between them, not a measured figure. */
        cell_rise (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("1.200, 1.200, 1.200, 1.200");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("1.200, 1.200, 1.200, 1.200");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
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
          values ("1.200, 1.200, 1.200, 1.200");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("1.200, 1.200, 1.200, 1.200");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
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
          values ("1.200, 1.200, 1.200, 1.200");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("1.200, 1.200, 1.200, 1.200");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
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
          values ("1.200, 1.200, 1.200, 1.200");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("1.200, 1.200, 1.200, 1.200");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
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
          values ("1.200, 1.200, 1.200, 1.200");
        }
        cell_fall (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("1.200, 1.200, 1.200, 1.200");
        }
        rise_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
        }
        fall_transition (tdc_output_load) {
          index_1 ("0.001, 0.01, 0.02, 0.05");
          values ("0.042, 0.070, 0.112, 0.245");
        }
      }
    }
  }
}
