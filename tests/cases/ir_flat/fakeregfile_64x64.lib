/* Case of the flat IR check: the SRAM's run-time Liberty copy, cut down to
   its header and one pin, without power data, as the top flow writes it.
   Hand-written; gen_case.py records its SHA-256 in top/report.json. */
library (fakeregfile_64x64) {
    delay_model : table_lookup;
    time_unit : "1ps";
    voltage_unit : "1V";
    current_unit : "1mA";
    capacitive_load_unit (1, ff);
    leakage_power_unit : "1uW";
    default_cell_leakage_power : 0;
    nom_voltage : 0.7;
    cell (fakeregfile_64x64) {
        area : 1331.64;
        interface_timing : true;
        memory () {
            type : ram;
            address_width : 6;
            word_width : 64;
        }
        pin (wclk) {
            direction : input;
            capacitance : 5.0;
            clock : true;
        }
    }
}
