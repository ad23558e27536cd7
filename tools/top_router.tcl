# Router settings of the top

# Repairs buffer for the limits of Liberty and the constraints alone, not
# against crosstalk (noise cures), which neither the specification nor
# sign-off asks for. The database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0
