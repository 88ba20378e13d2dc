rb_data\[\d+\]
u_cmd\.g_rb\[\d\]\.entry_q\[(\d|1[0-5])\]
