# athwart_bf partition boundary

# Hold the top bit of each amplitude sum at 0. A partition adds two 17-bit
# magnitudes into a 19-bit sum, so the bit never rises, synthesis ties it
# inside the partition, and the partition's views give it no arc. The
# registers that take it would otherwise stand unconstrained.
set_case_analysis 0 [get_pins {u_part*/psum_data[56] u_part*/psum_data[113]}]
