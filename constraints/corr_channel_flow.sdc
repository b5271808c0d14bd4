# corr_channel: synthesis and layout, functional clock with scan_en free

source [file join [file dirname [info script]] corr_channel_drive.sdc]
source [file join [file dirname [info script]] corr_channel_views.sdc]
