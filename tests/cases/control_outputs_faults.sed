# Control output faults

# Take the TAP reset off tdo
/always_ff @(negedge tck/,/^  end$/s/^      tdo <= 1'b0;$/      tdo <= tdo;/
