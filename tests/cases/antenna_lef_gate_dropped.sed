/^  PIN cfg_addr\[0\]$/,/^  END cfg_addr\[0\]$/{
/ANTENNAGATEAREA/d
}
