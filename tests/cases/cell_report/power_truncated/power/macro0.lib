library(sram_clock_energy) {
    time_unit : "1ns";
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    cell(fakeram_256x128) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(scalar) {
                    values ("1.345")
                }
                fall_power(scalar) {
                    values ("1.345")
                }
            }
        }
    }
}
