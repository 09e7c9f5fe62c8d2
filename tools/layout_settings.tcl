# Layout tool settings for the top, before its global placement

# Noise buffering off
# By default laypnr's repair sharpens every edge slower than about 72 ps at SS on
# nets among hardened blocks (RSZ-9972) and cuts their long wires. No limit of
# the project asks for that. On the top it added about 5,500 buffers after
# global routing and cost 227 ps of setup that the next repair won back
# differently in every build. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Port buffers kept
# Setup repair took out the buffer behind bin_in_valid once its path to the
# ingress became critical, and sign-off's electrical check then found the port
# driving logic directly. The setting keeps every port's own buffer.
set_opt_config -keep_port_buffers 1
