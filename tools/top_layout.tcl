# laypnr settings of the top's layout, kept in the database from placement on

# Neighbour noise is no limit of the specification and sign-off does not judge it, so the
# repairs keep to slew, capacitance and length, and put no buffers on nets that run into or
# over the lanes and the SRAMs only to sharpen their edges.
set_signoff_parts -noise_cures 0
