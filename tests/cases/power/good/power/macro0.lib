library (tinyram_4x1) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    nom_voltage : 0.7;
    cell (tinyram_4x1) {
        cell_leakage_power : 100.0;
        pin (clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power () {
                rise_power (scalar) {
                    values ("1.0, 1.0")
                }
                fall_power (scalar) {
                    values ("1.0, 1.0")
                }
            }
        }
        pin (ce_in) {
            direction : input;
            capacitance : 0.005;
        }
        pin (rd_out) {
            direction : output;
        }
    }
}
