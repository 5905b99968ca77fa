# CROSSTALK REPAIR
# The router otherwise buffers nets against crosstalk that no limit asks for,
# which cost 1,756 buffers after placement. The setting is kept in the database.
set_signoff_parts -noise_cures 0
