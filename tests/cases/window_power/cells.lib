library (window_power_case) {
  leakage_power_unit : "1nW";
  cell (AND2x2_ASAP7_75t_L) {
    cell_leakage_power : 1;
    leakage_power () {
      value : 3;
      when : "(A * B)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0.5;
      when : "(A * B)";
      related_pg_pin : VSS;
    }
    leakage_power () {
      value : 2;
      when : "(!A * B)";
      related_pg_pin : VDD;
    }
  }
  cell (BUFx2_ASAP7_75t_L) {
    cell_leakage_power : 6;
    leakage_power () {
      value : 0.25;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 2;
      when : "A";
      related_pg_pin : VDD;
    }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.3;
  }
}
