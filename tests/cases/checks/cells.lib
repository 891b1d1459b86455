library (small_cells) {
  time_unit : "1ps";
  cell (ICGx1_ASAP7_75t_R) {
    area : 1.0;
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 1.0;
  }
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.5;
  }
}
