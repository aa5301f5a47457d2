# Hand-off constraint faults

# Name tdo as a port that the top lacks
s/\[get_ports {tdo}\]/[get_ports {tdo_pad}]/
