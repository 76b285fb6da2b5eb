# The router's repairs sharpen the edges of nets into and over hardened blocks against crosstalk, which no
# limit of the sign-off asks for. At the top's global routes that took 5,490 nets and about 6,000 buffers
# (RSZ-9972), so those cures are turned off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
