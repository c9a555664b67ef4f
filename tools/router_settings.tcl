# The router's repair buffers nets against crosstalk from their neighbours,
# which no limit asks for here. At a top with long channel wires this adds
# buffers by the thousand and can overflow the channels, so it is turned off.
# The setting is kept in the database.
set_signoff_parts -noise_cures 0
