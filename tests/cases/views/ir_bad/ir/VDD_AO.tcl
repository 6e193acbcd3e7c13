set ::so::net "VDD_AO"
set ::so::volts "1.2"
