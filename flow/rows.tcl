# Rows around the macros

# Cut rows under every macro with a keep-out of ten sites and one row
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
