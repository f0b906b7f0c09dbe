# The spliced DEF of the fix back into a database, as the variant's filled
# stage, which the stock final report and GDS take from here

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_FILL_ODB)
