# Generated from the top's power grid stage (flow/bumps.tcl), copied by make bumps-config
# Bump sources of acm_top, written by the power grid stage
# 5 x 6 bumps at 50.0 um, pads of 16.0 um, first at 42.344 49.690 um
[power]
sources.VDD = [
    ["M9", 48.330, 44.357],
    ["M9", 48.330, 49.690],
    ["M9", 48.330, 55.023],
    ["M9", 42.930, 44.357],
    ["M9", 42.930, 49.690],
    ["M9", 42.930, 55.023],
    ["M9", 37.530, 44.357],
    ["M9", 37.530, 49.690],
    ["M9", 37.530, 55.023],
    ["M9", 48.330, 144.357],
    ["M9", 48.330, 149.690],
    ["M9", 48.330, 155.023],
    ["M9", 42.930, 144.357],
    ["M9", 42.930, 149.690],
    ["M9", 42.930, 155.023],
    ["M9", 37.530, 144.357],
    ["M9", 37.530, 149.690],
    ["M9", 37.530, 155.023],
    ["M9", 48.330, 244.357],
    ["M9", 48.330, 249.690],
    ["M9", 48.330, 255.023],
    ["M9", 42.930, 244.357],
    ["M9", 42.930, 249.690],
    ["M9", 42.930, 255.023],
    ["M9", 37.530, 244.357],
    ["M9", 37.530, 249.690],
    ["M9", 37.530, 255.023],
    ["M9", 96.930, 94.357],
    ["M9", 96.930, 99.690],
    ["M9", 96.930, 105.023],
    ["M9", 91.530, 94.357],
    ["M9", 91.530, 99.690],
    ["M9", 91.530, 105.023],
    ["M9", 86.130, 94.357],
    ["M9", 86.130, 99.690],
    ["M9", 86.130, 105.023],
    ["M9", 96.930, 194.357],
    ["M9", 96.930, 199.690],
    ["M9", 96.930, 205.023],
    ["M9", 91.530, 194.357],
    ["M9", 91.530, 199.690],
    ["M9", 91.530, 205.023],
    ["M9", 86.130, 194.357],
    ["M9", 86.130, 199.690],
    ["M9", 86.130, 205.023],
    ["M9", 96.930, 294.357],
    ["M9", 96.930, 299.690],
    ["M9", 96.930, 305.023],
    ["M9", 91.530, 294.357],
    ["M9", 91.530, 299.690],
    ["M9", 91.530, 305.023],
    ["M9", 86.130, 294.357],
    ["M9", 86.130, 299.690],
    ["M9", 86.130, 305.023],
    ["M9", 145.530, 44.357],
    ["M9", 145.530, 49.690],
    ["M9", 145.530, 55.023],
    ["M9", 140.130, 44.357],
    ["M9", 140.130, 49.690],
    ["M9", 140.130, 55.023],
    ["M9", 134.730, 44.357],
    ["M9", 134.730, 49.690],
    ["M9", 134.730, 55.023],
    ["M9", 145.530, 144.357],
    ["M9", 145.530, 149.690],
    ["M9", 145.530, 155.023],
    ["M9", 140.130, 144.357],
    ["M9", 140.130, 149.690],
    ["M9", 140.130, 155.023],
    ["M9", 134.730, 144.357],
    ["M9", 134.730, 149.690],
    ["M9", 134.730, 155.023],
    ["M9", 145.530, 244.357],
    ["M9", 145.530, 249.690],
    ["M9", 145.530, 255.023],
    ["M9", 140.130, 244.357],
    ["M9", 140.130, 249.690],
    ["M9", 140.130, 255.023],
    ["M9", 134.730, 244.357],
    ["M9", 134.730, 249.690],
    ["M9", 134.730, 255.023],
    ["M9", 199.530, 94.357],
    ["M9", 199.530, 99.690],
    ["M9", 199.530, 105.023],
    ["M9", 194.130, 94.357],
    ["M9", 194.130, 99.690],
    ["M9", 194.130, 105.023],
    ["M9", 188.730, 94.357],
    ["M9", 188.730, 99.690],
    ["M9", 188.730, 105.023],
    ["M9", 199.530, 194.357],
    ["M9", 199.530, 199.690],
    ["M9", 199.530, 205.023],
    ["M9", 194.130, 194.357],
    ["M9", 194.130, 199.690],
    ["M9", 194.130, 205.023],
    ["M9", 188.730, 194.357],
    ["M9", 188.730, 199.690],
    ["M9", 188.730, 205.023],
    ["M9", 199.530, 294.357],
    ["M9", 199.530, 299.690],
    ["M9", 199.530, 305.023],
    ["M9", 194.130, 294.357],
    ["M9", 194.130, 299.690],
    ["M9", 194.130, 305.023],
    ["M9", 188.730, 294.357],
    ["M9", 188.730, 299.690],
    ["M9", 188.730, 305.023],
    ["M9", 248.130, 44.357],
    ["M9", 248.130, 49.690],
    ["M9", 248.130, 55.023],
    ["M9", 242.730, 44.357],
    ["M9", 242.730, 49.690],
    ["M9", 242.730, 55.023],
    ["M9", 237.330, 44.357],
    ["M9", 237.330, 49.690],
    ["M9", 237.330, 55.023],
    ["M9", 248.130, 144.357],
    ["M9", 248.130, 149.690],
    ["M9", 248.130, 155.023],
    ["M9", 242.730, 144.357],
    ["M9", 242.730, 149.690],
    ["M9", 242.730, 155.023],
    ["M9", 237.330, 144.357],
    ["M9", 237.330, 149.690],
    ["M9", 237.330, 155.023],
    ["M9", 248.130, 244.357],
    ["M9", 248.130, 249.690],
    ["M9", 248.130, 255.023],
    ["M9", 242.730, 244.357],
    ["M9", 242.730, 249.690],
    ["M9", 242.730, 255.023],
    ["M9", 237.330, 244.357],
    ["M9", 237.330, 249.690],
    ["M9", 237.330, 255.023],
]
sources.VSS = [
    ["M9", 45.630, 94.357],
    ["M9", 45.630, 99.690],
    ["M9", 45.630, 105.023],
    ["M9", 40.230, 94.357],
    ["M9", 40.230, 99.690],
    ["M9", 40.230, 105.023],
    ["M9", 34.830, 94.357],
    ["M9", 34.830, 99.690],
    ["M9", 34.830, 105.023],
    ["M9", 45.630, 194.357],
    ["M9", 45.630, 199.690],
    ["M9", 45.630, 205.023],
    ["M9", 40.230, 194.357],
    ["M9", 40.230, 199.690],
    ["M9", 40.230, 205.023],
    ["M9", 34.830, 194.357],
    ["M9", 34.830, 199.690],
    ["M9", 34.830, 205.023],
    ["M9", 45.630, 294.357],
    ["M9", 45.630, 299.690],
    ["M9", 45.630, 305.023],
    ["M9", 40.230, 294.357],
    ["M9", 40.230, 299.690],
    ["M9", 40.230, 305.023],
    ["M9", 34.830, 294.357],
    ["M9", 34.830, 299.690],
    ["M9", 34.830, 305.023],
    ["M9", 99.630, 44.357],
    ["M9", 99.630, 49.690],
    ["M9", 99.630, 55.023],
    ["M9", 94.230, 44.357],
    ["M9", 94.230, 49.690],
    ["M9", 94.230, 55.023],
    ["M9", 88.830, 44.357],
    ["M9", 88.830, 49.690],
    ["M9", 88.830, 55.023],
    ["M9", 99.630, 144.357],
    ["M9", 99.630, 149.690],
    ["M9", 99.630, 155.023],
    ["M9", 94.230, 144.357],
    ["M9", 94.230, 149.690],
    ["M9", 94.230, 155.023],
    ["M9", 88.830, 144.357],
    ["M9", 88.830, 149.690],
    ["M9", 88.830, 155.023],
    ["M9", 99.630, 244.357],
    ["M9", 99.630, 249.690],
    ["M9", 99.630, 255.023],
    ["M9", 94.230, 244.357],
    ["M9", 94.230, 249.690],
    ["M9", 94.230, 255.023],
    ["M9", 88.830, 244.357],
    ["M9", 88.830, 249.690],
    ["M9", 88.830, 255.023],
    ["M9", 148.230, 94.357],
    ["M9", 148.230, 99.690],
    ["M9", 148.230, 105.023],
    ["M9", 142.830, 94.357],
    ["M9", 142.830, 99.690],
    ["M9", 142.830, 105.023],
    ["M9", 137.430, 94.357],
    ["M9", 137.430, 99.690],
    ["M9", 137.430, 105.023],
    ["M9", 148.230, 194.357],
    ["M9", 148.230, 199.690],
    ["M9", 148.230, 205.023],
    ["M9", 142.830, 194.357],
    ["M9", 142.830, 199.690],
    ["M9", 142.830, 205.023],
    ["M9", 137.430, 194.357],
    ["M9", 137.430, 199.690],
    ["M9", 137.430, 205.023],
    ["M9", 148.230, 294.357],
    ["M9", 148.230, 299.690],
    ["M9", 148.230, 305.023],
    ["M9", 142.830, 294.357],
    ["M9", 142.830, 299.690],
    ["M9", 142.830, 305.023],
    ["M9", 137.430, 294.357],
    ["M9", 137.430, 299.690],
    ["M9", 137.430, 305.023],
    ["M9", 196.830, 44.357],
    ["M9", 196.830, 49.690],
    ["M9", 196.830, 55.023],
    ["M9", 191.430, 44.357],
    ["M9", 191.430, 49.690],
    ["M9", 191.430, 55.023],
    ["M9", 186.030, 44.357],
    ["M9", 186.030, 49.690],
    ["M9", 186.030, 55.023],
    ["M9", 196.830, 144.357],
    ["M9", 196.830, 149.690],
    ["M9", 196.830, 155.023],
    ["M9", 191.430, 144.357],
    ["M9", 191.430, 149.690],
    ["M9", 191.430, 155.023],
    ["M9", 186.030, 144.357],
    ["M9", 186.030, 149.690],
    ["M9", 186.030, 155.023],
    ["M9", 196.830, 244.357],
    ["M9", 196.830, 249.690],
    ["M9", 196.830, 255.023],
    ["M9", 191.430, 244.357],
    ["M9", 191.430, 249.690],
    ["M9", 191.430, 255.023],
    ["M9", 186.030, 244.357],
    ["M9", 186.030, 249.690],
    ["M9", 186.030, 255.023],
    ["M9", 245.430, 94.357],
    ["M9", 245.430, 99.690],
    ["M9", 245.430, 105.023],
    ["M9", 240.030, 94.357],
    ["M9", 240.030, 99.690],
    ["M9", 240.030, 105.023],
    ["M9", 234.630, 94.357],
    ["M9", 234.630, 99.690],
    ["M9", 234.630, 105.023],
    ["M9", 245.430, 194.357],
    ["M9", 245.430, 199.690],
    ["M9", 245.430, 205.023],
    ["M9", 240.030, 194.357],
    ["M9", 240.030, 199.690],
    ["M9", 240.030, 205.023],
    ["M9", 234.630, 194.357],
    ["M9", 234.630, 199.690],
    ["M9", 234.630, 205.023],
    ["M9", 245.430, 294.357],
    ["M9", 245.430, 299.690],
    ["M9", 245.430, 305.023],
    ["M9", 240.030, 294.357],
    ["M9", 240.030, 299.690],
    ["M9", 240.030, 305.023],
    ["M9", 234.630, 294.357],
    ["M9", 234.630, 299.690],
    ["M9", 234.630, 305.023],
]
