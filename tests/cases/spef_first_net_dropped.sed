0,/^\*END$/{
  /^\*D_NET /,/^\*END$/d
}
