library (window_power_block) {
  leakage_power_unit : "1nW";
  cell ("lrf_tile") {
    cell_leakage_power : 1000;
  }
}
