# Router settings of the top

# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the specification or of sign-off asks for.
# After global routing it put 9,265 buffers on 7,396 nets of the top and
# strung them in chains of up to 30 on the long wires.
set_signoff_parts -noise_cures 0
