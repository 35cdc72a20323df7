# laypnr: a trial route of a copy, for the congestion report
check_routability -report_file $reports.congestion.rpt
