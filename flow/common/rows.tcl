# Rows cut around the macros, keeping room for their pin escape
cut_rows -halo_width_x 4.0 -halo_width_y 8.0
