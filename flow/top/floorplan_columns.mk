# Release 1.0's floorplan (columns) takes the settings of flow/top/config.mk
# as they stand.
