# The router's repairs sharpen the edges of nets into and over hardened blocks against crosstalk, which no
# limit of the sign-off asks for. At the top's global routes that took 5,490 nets and about 6,000 buffers
# (RSZ-9972), so those cures are turned off. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# The tree stage draws registers together and keeps other wires off the strips that carry their clock, which
# took the top's clock network power 2.6% lower in run 035. The setting is kept in the database.
set_signoff_parts -clock_power 1
